VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 200000 ) ;

ROW row_0 asap7sc7p5t 10000 10000 N DO 4074 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 10000 169730 FS DO 4074 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- bank_0_left fakeram_256x128 + PLACED ( 20000 86000 ) FN + HALO 2000 2000 2000 2000 ;
- bank_0_right fakeram_256x128 + PLACED ( 54720 86000 ) N + HALO 2000 2000 2000 2000 ;
- bank_1_left fakeram_256x128 + PLACED ( 90000 86000 ) N + HALO 2000 2000 2000 2000 ;
- bank_1_right fakeram_256x128 + PLACED ( 124720 86000 ) N + HALO 2000 2000 2000 2000 ;
- spill_staging fakeram7_64x256 + PLACED ( 60000 10000 ) N + HALO 2000 2000 2000 2000 ;
- refill_staging fakeram7_64x256 + PLACED ( 150000 40000 ) N + HALO 2000 2000 2000 2000 ;
- directory fakeram_32x46 + PLACED ( 40000 40000 ) N + HALO 2000 2000 2000 2000 ;
- core_flop SDFHx1_ASAP7_75t_L + PLACED ( 18500 100000 ) N ;
- ft_flop SDFHx1_ASAP7_75t_L + PLACED ( 100000 60000 ) N ;
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 110000 60000 ) N ;
- port_buffer BUFx2_ASAP7_75t_L + PLACED ( 120000 60000 ) N ;
END COMPONENTS

PINS 10 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 30000 199808 ) N ;
- ft_clk + NET ft_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 31008 199808 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 32016 199808 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 100008 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 33024 199808 ) N ;
- ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -192 -12 ) ( 0 12 ) + PLACED ( 240000 50016 ) N ;
- drn_valid + NET drn_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -192 -12 ) ( 0 12 ) + PLACED ( 240000 51024 ) N ;
- axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 30000 0 ) N ;
- ft_in_data[0] + NET ft_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 120000 199808 ) N ;
- ft_out_data[0] + NET ft_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 120000 0 ) N ;
END PINS

NETS 9 ;
- clk ( PIN clk ) ( core_flop CLK ) ( plain_flop CLK ) ;
- ft_clk ( PIN ft_clk ) ( ft_flop CLK ) ;
- scan_en ( PIN scan_en ) ( core_flop SE ) ( ft_flop SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) ;
- chain_link ( core_flop QN ) ( ft_flop SI ) ;
- chain_tail ( ft_flop QN ) ( port_buffer A ) ;
- scan_out[0] ( port_buffer Y ) ( PIN scan_out[0] ) ;
- ft_in_data[0] ( PIN ft_in_data[0] ) ( ft_flop D ) ( core_flop D ) ( plain_flop D ) ;
- ft_out_data[0] ( PIN ft_out_data[0] ) ;
END NETS

END DESIGN
