VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 2 ;
    - u_b0 blk + FIXED ( 1000 1000 ) N ;
    - u_b1 blk + FIXED ( 15000 1000 ) FN ;
END COMPONENTS
END DESIGN
