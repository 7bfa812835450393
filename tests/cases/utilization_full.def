# ===========================================================================
# utilization_full.def : floorplan filled to two thirds of its core
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN menkib_rpf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 4860 ) ;

# Core of 10 rows of 60 sites, 3.24 x 2.70 um
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 60 BY 1 STEP 54 0 ;

# Twenty registers of 0.2916 um2 each, not yet placed
COMPONENTS 20 ;
    - u_tracker.slot_reg_0 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_1 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_2 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_3 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_4 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_5 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_6 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_7 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_8 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_9 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_10 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_11 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_12 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_13 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_14 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_15 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_16 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_17 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_18 DFFHQNx1_ASAP7_75t_R ;
    - u_tracker.slot_reg_19 DFFHQNx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
