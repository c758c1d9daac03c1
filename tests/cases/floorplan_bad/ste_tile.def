VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ste_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20040 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 330 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_halo_in DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
- u_halo_out DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1080 ) FS ;
- u_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1350 ) N ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -400 ) ( 12 0 ) + PLACED ( 10020 3240 ) N ;
- halo_in_data[0] + NET halo_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 18012 0 ) N ;
- halo_out_data[0] + NET halo_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 1980 0 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M7 ( -16 0 ) ( 16 400 ) + PLACED ( 9008 0 ) N ;
END PINS
NETS 5 ;
- core_clk ( PIN core_clk ) ( u_halo_in CLK ) ( u_halo_out CLK ) ( u_valid CLK ) ;
- halo_in_data[0] ( PIN halo_in_data[0] ) ( u_halo_in D ) ;
- halo_out_data[0] ( PIN halo_out_data[0] ) ( u_halo_out QN ) ;
- in_valid ( PIN in_valid ) ( u_valid D ) ;
- loop ( u_halo_in QN ) ( u_halo_out D ) ;
END NETS
END DESIGN
