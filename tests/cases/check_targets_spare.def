VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN menkib_rpf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
COMPONENTS 2 ;
    - spare_c00_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - spare_c00_flop_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 12000 10260 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_c00_flop_0_tie_lo ( spare_c00_flop_0_tie L ) ( spare_c00_flop_0 D ) ( spare_c00_flop_0 SI ) ;
    - stray_enable ( spare_c00_flop_0 SE ) ;
END NETS
END DESIGN
