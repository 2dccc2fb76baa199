level,NUM_MATCHERS,cells,flip-flops,area_um2,commit
jam_lane,4,33106,10119,5494.2,f4e3aec
zaratite_jam,4,29719,9003,10147.1,f4e3aec
jam_lane,8,36144,10883,5996.0,48a161b
zaratite_jam,8,29719,9003,10147.1,48a161b
jam_lane,4,33106,10119,5494.2,cb2a25f
zaratite_jam,4,30894,9133,10273.5,cb2a25f
