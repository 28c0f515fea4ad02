VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 200000 ) ;

ROW row_0 asap7sc7p5t 10000 10000 N DO 4074 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 10000 169730 FS DO 4074 BY 1 STEP 54 0 ;

TRACKS X 9 DO 6666 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 5555 STEP 36 LAYER M2 ;
TRACKS X 9 DO 6666 STEP 36 LAYER M3 ;
TRACKS Y 12 DO 4166 STEP 48 LAYER M4 ;
TRACKS X 12 DO 5000 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 3125 STEP 64 LAYER M6 ;
TRACKS X 16 DO 3750 STEP 64 LAYER M7 ;

COMPONENTS 5 ;
- first_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 100000 60000 ) N ;
- second_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 110000 60000 ) N ;
- clock_buffer BUFx2_ASAP7_75t_SL + PLACED ( 120000 60000 ) N ;
- second_clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 125000 60000 ) N ;
- data_inverter INVx1_ASAP7_75t_L + PLACED ( 130000 60000 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 30000 199808 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M5 25000 + SHAPE STRIPE ( 40000 10000 ) ( 40000 170000 )
  NEW M5 25000 + SHAPE STRIPE ( 110000 10000 ) ( 110000 170000 )
  NEW M5 25000 + SHAPE STRIPE ( 180000 10000 ) ( 180000 170000 ) ;
END SPECIALNETS

NETS 5 ;
- clk ( PIN clk ) ( clock_buffer A ) ( first_flop CLK ) ;
- buffered_clock ( clock_buffer Y ) ( second_clock_buffer A ) ;
- late_clock ( second_clock_buffer Y ) ( second_flop CLK ) ;
- data ( first_flop QN ) ( data_inverter A ) ;
- inverted_data ( data_inverter Y ) ( second_flop D ) ;
END NETS

END DESIGN
