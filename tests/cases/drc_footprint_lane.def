VERSION 5.8 ;
DESIGN hdec_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130176 91800 ) ;
COMPONENTS 1 ;
    - u_table/g_bank\[0\].u_sram/u_mem fakeram_256x64 + FIXED ( 1080 6192 ) FN ;
END COMPONENTS
END DESIGN
