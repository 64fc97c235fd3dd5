VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 9 ;
- long_branch_0 BUFx2_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
- long_branch_1 BUFx2_ASAP7_75t_R + PLACED ( 22000 20000 ) N ;
- long_branch_2 BUFx2_ASAP7_75t_R + PLACED ( 34000 20000 ) N ;
- long_branch_3 BUFx2_ASAP7_75t_R + PLACED ( 46000 20000 ) N ;
- long_branch_4 BUFx2_ASAP7_75t_R + PLACED ( 58000 20000 ) N ;
- long_branch_5 BUFx2_ASAP7_75t_R + PLACED ( 70000 20000 ) N ;
- near_q DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 40000 ) N ;
- far_q DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 20000 ) N ;
- u_sram fakeregfile_32x46 + PLACED ( 20000 50000 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 40000 ) E ;
- data + NET data + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 240 ) + PLACED ( 0 30000 ) E ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( long_branch_0 A ) ( near_q CLK ) ( u_sram rclk ) ( u_sram wclk ) ;
- long_branch_net_0 ( long_branch_0 Y ) ( long_branch_1 A ) ;
- long_branch_net_1 ( long_branch_1 Y ) ( long_branch_2 A ) ;
- long_branch_net_2 ( long_branch_2 Y ) ( long_branch_3 A ) ;
- long_branch_net_3 ( long_branch_3 Y ) ( long_branch_4 A ) ;
- long_branch_net_4 ( long_branch_4 Y ) ( long_branch_5 A ) ;
- long_branch_net_5 ( long_branch_5 Y ) ( far_q CLK ) ;
- data ( PIN data ) ( near_q D ) ;
- near_out ( near_q QN ) ( far_q D ) ;
END NETS
END DESIGN
