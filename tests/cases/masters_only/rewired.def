VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN menkib_rpf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_first AND2x2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_second NAND2xp5_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_third INVx2_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_first Y ) ( u_second A )
      + ROUTED M2 ( 1200 2300 ) ( 2400 * ) ;
END NETS
END DESIGN
