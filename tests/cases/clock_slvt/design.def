# Three flops on one clock buffer, two of them and the buffer in SLVT, a bad input for scripts/clock_report.tcl
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slvt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;

COMPONENTS 4 ;
- clock_buffer BUFx4_ASAP7_75t_SL + PLACED ( 1080 2700 ) N ;
- state_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- state_reg_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 2700 ) N ;
- state_reg_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3240 4050 ) N ;
END COMPONENTS

PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 2700 ) N ;
- d + NET d + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 1080 ) N ;
- q[0] + NET q[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 10800 1080 ) N ;
- q[1] + NET q[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 10800 2700 ) N ;
- q[2] + NET q[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 10800 4050 ) N ;
END PINS

NETS 6 ;
- clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
- clk_leaf ( clock_buffer Y ) ( state_reg_0 CLK ) ( state_reg_1 CLK ) ( state_reg_2 CLK ) + USE CLOCK ;
- d ( PIN d ) ( state_reg_0 D ) ( state_reg_1 D ) ( state_reg_2 D ) + USE SIGNAL ;
- q[0] ( PIN q[0] ) ( state_reg_0 QN ) + USE SIGNAL ;
- q[1] ( PIN q[1] ) ( state_reg_1 QN ) + USE SIGNAL ;
- q[2] ( PIN q[2] ) ( state_reg_2 QN ) + USE SIGNAL ;
END NETS

END DESIGN
