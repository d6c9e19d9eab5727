# Bad input of the target check: a partition with too much SLVT, a long chain, a 40 um hop and the wrong utilization
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 3000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
- chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1500 0 ) N ;
- chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
- chain0_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 4500 0 ) N ;
- chain0_flop4 SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
- chain0_flop5 SDFHx1_ASAP7_75t_R + PLACED ( 7500 0 ) N ;
- chain0_flop6 SDFHx1_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
- chain0_flop7 SDFHx1_ASAP7_75t_R + PLACED ( 10500 0 ) N ;
- chain0_flop8 SDFHx1_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
- chain0_flop9 SDFHx1_ASAP7_75t_R + PLACED ( 13500 0 ) N ;
- chain0_flop10 SDFHx1_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
- chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1500 270 ) FS ;
- chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 3000 270 ) FS ;
- chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 4500 270 ) FS ;
- chain4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
- chain5_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 7500 270 ) FS ;
- chain6_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 9000 270 ) FS ;
- chain7_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 10500 270 ) FS ;
- fast_inverter0 INVx1_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
- fast_inverter1 INVx1_ASAP7_75t_SL + PLACED ( 500 540 ) N ;
- fast_inverter2 INVx1_ASAP7_75t_SL + PLACED ( 1000 540 ) N ;
- fast_inverter3 INVx1_ASAP7_75t_SL + PLACED ( 1500 540 ) N ;
- fast_inverter4 INVx1_ASAP7_75t_SL + PLACED ( 2000 540 ) N ;
- fast_inverter5 INVx1_ASAP7_75t_SL + PLACED ( 2500 540 ) N ;
- fast_inverter6 INVx1_ASAP7_75t_SL + PLACED ( 3000 540 ) N ;
- fast_inverter7 INVx1_ASAP7_75t_SL + PLACED ( 3500 540 ) N ;
- fast_inverter8 INVx1_ASAP7_75t_SL + PLACED ( 4000 540 ) N ;
- fast_inverter9 INVx1_ASAP7_75t_SL + PLACED ( 4500 540 ) N ;
END COMPONENTS
END DESIGN
