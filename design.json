{
  "top": "zaratite_jam",
  "files": [
    "rtl/reset_synchronizer.sv",
    "rtl/gray_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/crc32_advance.sv",
    "rtl/crc32_data.sv",
    "rtl/rx_gearbox.sv",
    "rtl/block_lock.sv",
    "rtl/rx_descrambler.sv",
    "rtl/rx_elastic_buffer.sv",
    "rtl/frame_decoder.sv",
    "rtl/fcs_check.sv",
    "rtl/frame_matcher.sv",
    "rtl/trigger_sequencer.sv",
    "rtl/lane_registers.sv",
    "rtl/frame_decision.sv",
    "rtl/delay_line.sv",
    "rtl/frame_editor.sv",
    "rtl/fcs_generator.sv",
    "rtl/block_encoder.sv",
    "rtl/tx_buffer.sv",
    "rtl/tx_scheduler.sv",
    "rtl/tx_scrambler.sv",
    "rtl/tx_word_counter.sv",
    "rtl/tx_gearbox.sv",
    "rtl/jam_lane.sv",
    "rtl/sram_256x64.sv",
    "rtl/retiming_pipeline.sv",
    "rtl/prefix_adder.sv",
    "rtl/time_tracker.sv",
    "rtl/slot_converter.sv",
    "rtl/deskew_controller.sv",
    "rtl/timestamp_counter.sv",
    "rtl/config_read_queue.sv",
    "rtl/config_write_queue.sv",
    "rtl/config_parser.sv",
    "rtl/config_decoder.sv",
    "rtl/template_arbiter.sv",
    "rtl/zaratite_jam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "tx_clk",
      "period_ns": 2.482,
      "target_ns": 2.482
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zaratite_jam_tb",
    "files": [
      "tb/zaratite_jam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/actions.hex",
      "tests/cases/config.hex",
      "tests/cases/errors.hex",
      "tests/cases/templates.hex",
      "tests/cases/reset_core.hex",
      "tests/cases/reset_tx.hex",
      "tests/cases/reset_rx.hex",
      "tests/cases/alignment.hex",
      "tests/cases/capacity.hex",
      "tests/cases/decision.hex",
      "tests/cases/twins.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=actions",
      "+test=config",
      "+test=errors",
      "+test=templates",
      "+test=reset_core",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=alignment",
      "+test=capacity",
      "+test=decision",
      "+test=twins"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/jammer.py",
  "macros": [
    "fakeram_256x64",
    "jam_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/zaratite_jam.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
