VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
COMPONENTS 1 ;
    - u_ram ram + FIXED ( 2000 3000 ) N ;
END COMPONENTS
END DESIGN
