VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 24 ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - _01_ OR2x2_ASAP7_75t_L + PLACED ( 4320 3240 ) FS ;
    - _02_ AO21x1_ASAP7_75t_L + PLACED ( 6480 4320 ) N ;
    - u_req.req_valid$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 4320 ) N ;
    - output1 INVx1_ASAP7_75t_L + PLACED ( 1080 6480 ) N ;
    - _03_ NAND2x1_ASAP7_75t_L + PLACED ( 6480 5400 ) FS ;
    - u_req.req_data\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 5400 ) FS ;
    - u_req.req_data\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 6480 ) N ;
    - output2 INVx1_ASAP7_75t_L + PLACED ( 1080 7560 ) FS ;
    - output3 INVx1_ASAP7_75t_L + PLACED ( 1080 8640 ) N ;
    - output4 INVx1_ASAP7_75t_L + PLACED ( 1080 9720 ) FS ;
    - _04_ NOR2x1_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
    - u_req.skid_valid$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
    - u_req.skid_gate ICGx1_ASAP7_75t_L + PLACED ( 12960 3240 ) FS ;
    - u_req.skid_data\[4\]$_DFFE_PP_ DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 3240 ) FS ;
    - _05_ AND3x1_ASAP7_75t_L + PLACED ( 4320 7560 ) FS ;
    - _06_ INVx1_ASAP7_75t_L + PLACED ( 6480 7560 ) FS ;
    - u_req.fetch_pulse$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 8640 ) N ;
    - u_req.group_pulse$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 8640 ) N ;
    - _07_ AND2x2_ASAP7_75t_L + PLACED ( 21600 4320 ) N ;
    - u_req.slot_state\[3\]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 23760 4320 ) N ;
    - u_cache.u_tag.u_macro fakeram_32x46 + FIXED ( 20000 12000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 2160 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -36 0 ) ( 36 72 )
        + PLACED ( 20016 29928 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 12960 ) E ;
    - req_ready + NET req_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 2160 ) E ;
    - req_valid + NET req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 6480 ) E ;
    - req_data[1] + NET req_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 7560 ) E ;
    - req_data[0] + NET req_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 8640 ) E ;
    - fetch_valid + NET fetch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 10800 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 11880 ) E ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SCAN
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 14040 ) E ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SCAN
      + PORT
        + LAYER M4 ( -36 0 ) ( 36 72 )
        + PLACED ( 0 9720 ) E ;
END PINS
END DESIGN
