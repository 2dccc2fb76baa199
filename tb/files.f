tb/zaratite_jam_tb.sv
