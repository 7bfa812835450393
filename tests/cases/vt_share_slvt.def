# ===========================================================================
# vt_share_slvt.def : placed cells with three of seven SLVT
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN menkib_rpf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - u_lookup.r3_select_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_lookup.r3_select_1 NAND2xp33_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_lookup.r3_select_2 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - u_lookup.r2_compare_0 NAND2xp33_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - u_lookup.r2_compare_1 INVx1_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - u_tracker.slot_0 NAND2xp33_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - u_tracker.slot_1 INVx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 5670 1080 ) N ;
END COMPONENTS
END DESIGN
