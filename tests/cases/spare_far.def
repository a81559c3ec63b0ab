# Block with its only spare cluster far from the logic
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39960 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_logic INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- spare_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 35100 0 ) N ;
- spare_0_tie_low_0 TIELOx1_ASAP7_75t_R + PLACED ( 36180 0 ) N ;
END COMPONENTS
NETS 1 ;
- spare_0_tie_low_0_net ( spare_0_tie_low_0 L ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ;
END NETS
END DESIGN
