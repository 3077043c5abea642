# Floorplan check case: u_v0 stands R0, with its pins against the back of u_p0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 268920 134460 ) ;

ROW ROW_0 asap7sc7p5t 1080 540 N DO 4940 BY 1 STEP 54 0 ;
ROW ROW_493 asap7sc7p5t 1080 133650 FS DO 4940 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
    - u_bpar.u_macro fakeram7_64x28 + FIXED ( 237006 42144 ) N ;
    - u_p0.u_macro fakeram_256x128 + FIXED ( 21708 25152 ) N ;
    - u_p1.u_macro fakeram_256x128 + FIXED ( 73508 25152 ) N ;
    - u_topo.u_macro fakeram_256x64 + FIXED ( 234900 50256 ) N ;
    - u_v0.u_macro fakeram_256x128 + FIXED ( 38428 25152 ) N ;
    - u_v1.u_macro fakeram_256x128 + FIXED ( 90228 25152 ) FN ;
END COMPONENTS

END DESIGN
