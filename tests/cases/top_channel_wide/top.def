VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zaratite_jam ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 185040 280184 ) ;
COMPONENTS 4 ;
    - u_lane0 lane_block + FIXED ( 2016 217148 ) N ;
    - u_lane1 lane_block + FIXED ( 2016 150092 ) N ;
    - u_lane2 lane_block + FIXED ( 2016 69072 ) N ;
    - u_lane3 lane_block + FIXED ( 2016 2016 ) N ;
END COMPONENTS
END DESIGN
