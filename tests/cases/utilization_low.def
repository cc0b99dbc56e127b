# ------------------------------------------------------------------------------
# utilization_low.def  Floorplan at 38 percent for the utilization check
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116000 57800 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10000 25120 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10000 28900 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10000 32680 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10000 36460 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10000 40240 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10000 44020 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 21 ;
    - data_reg_0 sg13g2_dfrbp_1 + PLACED ( 10000 10000 ) N ;
    - data_reg_1 sg13g2_dfrbp_1 + PLACED ( 29200 10000 ) N ;
    - data_reg_2 sg13g2_dfrbp_1 + PLACED ( 48400 10000 ) N ;
    - data_reg_3 sg13g2_dfrbp_1 + PLACED ( 67600 10000 ) N ;
    - data_reg_4 sg13g2_dfrbp_1 + PLACED ( 86800 10000 ) N ;
    - data_reg_5 sg13g2_dfrbp_1 + PLACED ( 10000 13780 ) N ;
    - data_reg_6 sg13g2_dfrbp_1 + PLACED ( 29200 13780 ) N ;
    - data_reg_7 sg13g2_dfrbp_1 + PLACED ( 48400 13780 ) N ;
    - data_reg_8 sg13g2_dfrbp_1 + PLACED ( 67600 13780 ) N ;
    - data_reg_9 sg13g2_dfrbp_1 + PLACED ( 86800 13780 ) N ;
    - data_reg_10 sg13g2_dfrbp_1 + PLACED ( 10000 17560 ) N ;
    - data_reg_11 sg13g2_dfrbp_1 + PLACED ( 29200 17560 ) N ;
    - data_reg_12 sg13g2_dfrbp_1 + PLACED ( 48400 17560 ) N ;
    - data_reg_13 sg13g2_dfrbp_1 + PLACED ( 67600 17560 ) N ;
    - data_reg_14 sg13g2_dfrbp_1 + PLACED ( 86800 17560 ) N ;
    - data_reg_15 sg13g2_dfrbp_1 + PLACED ( 10000 21340 ) N ;
    - data_reg_16 sg13g2_dfrbp_1 + PLACED ( 29200 21340 ) N ;
    - data_reg_17 sg13g2_dfrbp_1 + PLACED ( 48400 21340 ) N ;
    - data_reg_18 sg13g2_dfrbp_1 + PLACED ( 67600 21340 ) N ;
    - data_reg_19 sg13g2_dfrbp_1 + PLACED ( 86800 21340 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 10000 40240 ) N ;
END COMPONENTS
END DESIGN
