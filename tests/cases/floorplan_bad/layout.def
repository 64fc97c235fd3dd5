VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 98550 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_atomic_unit/g_slice[0].u_sram/g_32x46.u_macro fakeregfile_32x46 + PLACED ( 40000 40000 ) W ;
- u_atomic_unit/g_slice[1].u_sram/g_32x46.u_macro fakeregfile_32x46 + PLACED ( 40000 60000 ) N ;
- line_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 41000 59000 ) N ;
END COMPONENTS
PINS 4 ;
- fab_rd_data[0] + NET fab_rd_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 50000 ) E ;
- ls_wr_data[255] + NET ls_wr_data[255] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -40 -240 ) ( 40 0 ) + PLACED ( 5000 100000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 20000 ) E ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 0 ) + PLACED ( 50000 100000 ) S ;
END PINS
NETS 4 ;
- fab_rd_data[0] ( PIN fab_rd_data[0] ) ( line_q_reg D ) ;
- ls_wr_data[255] ( PIN ls_wr_data[255] ) ( line_q_reg QN ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- clk ( PIN clk ) ( line_q_reg CLK ) ;
END NETS
END DESIGN
