VERSION 5.8 ;
DESIGN quezon_hdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 285120 288600 ) ;
COMPONENTS 2 ;
    - u_lane0 hdec_lane + FIXED ( 5568 189300 ) N ;
    - u_lane2 hdec_lane + FIXED ( 5568 7500 ) FS ;
END COMPONENTS
END DESIGN
