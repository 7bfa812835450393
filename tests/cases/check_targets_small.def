VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN menkib_rpf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
COMPONENTS 1 ;
    - u_macro fakeram_256x64 + FIXED ( 20000 4000 ) N ;
END COMPONENTS
END DESIGN
