VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ste_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_lane0 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
- u_lane1 INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) FS ;
- u_lane2 AND2x2_ASAP7_75t_SL + PLACED ( 6480 1080 ) FS ;
- u_window DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) N ;
- u_header NAND2xp5_ASAP7_75t_L + PLACED ( 9720 1350 ) N ;
- u_ctrl SDFHx1_ASAP7_75t_R + PLACED ( 12960 1350 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
END COMPONENTS
END DESIGN
