VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvp_table ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39420 23760 ) ;
ROW ROW_0 asap7sc7p5t 1296 1080 FS DO 682 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1296 22410 N DO 682 BY 1 STEP 54 0 ;
COMPONENTS 45 ;
    # ram_left is not mirrored, so its pins face the core edge
    - ram_left fakeram_256x64 + FIXED ( 1296 6680 ) N ;
    - ram_right fakeram_256x64 + FIXED ( 24096 6680 ) N ;
    - f0a SDFHx1_ASAP7_75t_R + PLACED ( 2052 1080 ) FS ;
    - f0b SDFHx1_ASAP7_75t_R + PLACED ( 4050 1080 ) FS ;
    - f1a SDFHx1_ASAP7_75t_R + PLACED ( 6048 1080 ) FS ;
    - f1b SDFHx1_ASAP7_75t_R + PLACED ( 8046 1080 ) FS ;
    - f2a SDFHx1_ASAP7_75t_R + PLACED ( 10044 1080 ) FS ;
    - f2b SDFHx1_ASAP7_75t_R + PLACED ( 12042 1080 ) FS ;
    - f3a SDFHx1_ASAP7_75t_R + PLACED ( 14040 1080 ) FS ;
    - f3b SDFHx1_ASAP7_75t_R + PLACED ( 16038 1080 ) FS ;
    # the clock gate stands over 10 um from its registers
    - gate ICGx1_ASAP7_75t_R + PLACED ( 36990 1350 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 29970 1080 ) FS ;
    - chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 4968 1350 ) N ;
    - decap0 DECAPx10_ASAP7_75t_R + PLACED ( 1296 1620 ) FS ;
    - decap1 DECAPx10_ASAP7_75t_R + PLACED ( 1296 1890 ) N ;
    - decap2 DECAPx10_ASAP7_75t_R + PLACED ( 1296 2160 ) FS ;
    - decap3 DECAPx10_ASAP7_75t_R + PLACED ( 1296 2430 ) N ;
    - decap4 DECAPx10_ASAP7_75t_R + PLACED ( 1296 2700 ) FS ;
    - decap5 DECAPx10_ASAP7_75t_R + PLACED ( 1296 2970 ) N ;
    - decap6 DECAPx10_ASAP7_75t_R + PLACED ( 1296 3240 ) FS ;
    - decap7 DECAPx10_ASAP7_75t_R + PLACED ( 24030 1620 ) FS ;
    - decap8 DECAPx10_ASAP7_75t_R + PLACED ( 24030 1890 ) N ;
    - decap9 DECAPx10_ASAP7_75t_R + PLACED ( 24030 2160 ) FS ;
    - decap10 DECAPx10_ASAP7_75t_R + PLACED ( 24030 2430 ) N ;
    - decap11 DECAPx10_ASAP7_75t_R + PLACED ( 24030 2700 ) FS ;
    - decap12 DECAPx10_ASAP7_75t_R + PLACED ( 24030 2970 ) N ;
    - decap13 DECAPx10_ASAP7_75t_R + PLACED ( 24030 3240 ) FS ;
    # a cell in the keep-out of ram_left, and eight more that lift utilization past 56%
    - intruder DECAPx10_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - extra0 DECAPx10_ASAP7_75t_R + PLACED ( 12096 3510 ) FS ;
    - extra1 DECAPx10_ASAP7_75t_R + PLACED ( 12096 3780 ) N ;
    - extra2 DECAPx10_ASAP7_75t_R + PLACED ( 12096 4050 ) FS ;
    - extra3 DECAPx10_ASAP7_75t_R + PLACED ( 12096 4320 ) N ;
    - extra4 DECAPx10_ASAP7_75t_R + PLACED ( 12096 4590 ) FS ;
    - extra5 DECAPx10_ASAP7_75t_R + PLACED ( 12096 4860 ) N ;
    - extra6 DECAPx10_ASAP7_75t_R + PLACED ( 12096 5130 ) FS ;
    - extra7 DECAPx10_ASAP7_75t_R + PLACED ( 12096 5400 ) N ;
    # a flop without scan
    - stray DFFHQNx1_ASAP7_75t_R + PLACED ( 18036 1620 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 1296 1080 ) FS ;
    - tap1 TAPCELL_ASAP7_75t_R + FIXED ( 38016 1080 ) FS ;
    - tap2 TAPCELL_ASAP7_75t_R + FIXED ( 1296 4050 ) N ;
    - tap3 TAPCELL_ASAP7_75t_R + FIXED ( 38016 4050 ) N ;
END COMPONENTS
PINS 14 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -18414 -144 ) ( 18414 144 )
        + FIXED ( 19710 3000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -18414 -144 ) ( 18414 144 )
        + FIXED ( 19710 3384 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 36012 42 ) N ;
    # lk_valid on the north edge
    - lk_valid + NET lk_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35868 23718 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35724 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35580 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35436 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35292 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35148 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 35004 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34860 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34716 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34572 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1296 1080 ) ( 38124 1080 )
      NEW M5 120 + SHAPE STRIPE ( 3000 1080 ) ( 3000 22680 )
      NEW M6 288 + SHAPE STRIPE ( 1296 3000 ) ( 38124 3000 )
      # a supply strap on M7, above the partition's layers
      NEW M7 544 + SHAPE STRIPE ( 5000 1080 ) ( 5000 22680 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1296 1350 ) ( 38124 1350 )
      NEW M5 120 + SHAPE STRIPE ( 3192 1080 ) ( 3192 22680 )
      NEW M6 288 + SHAPE STRIPE ( 1296 3384 ) ( 38124 3384 ) ;
END SPECIALNETS
NETS 20 ;
    - core_clk ( PIN core_clk ) ( gate CLK ) ( stray CLK ) ( f0a CLK ) ( f0b CLK ) ( f1a CLK ) ( f1b CLK ) ( ram_left clk ) ( ram_right clk ) + USE SIGNAL ;
    - gated_clk ( gate GCLK ) ( f2a CLK ) ( f2b CLK ) ( f3a CLK ) ( f3b CLK ) + USE SIGNAL ;
    - lk_valid ( PIN lk_valid ) ( gate ENA ) ( f0a D ) ( f1a D ) ( f2a D ) ( f3a D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( enable_buffer A ) + USE SIGNAL ;
    - scan_en_tree ( enable_buffer Y ) ( gate SE ) ( f0a SE ) ( f0b SE ) ( f1a SE ) ( f1b SE ) ( f2a SE ) ( f2b SE ) ( f3a SE ) ( f3b SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0a SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f1a SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f2a SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( f3a SI ) + USE SIGNAL ;
    - q0a ( f0a QN ) ( chain_buffer A ) ( f0b D ) + USE SIGNAL ;
    - q0a_buffered ( chain_buffer Y ) ( f0b SI ) + USE SIGNAL ;
    - q1a ( f1a QN ) ( f1b SI ) ( f1b D ) + USE SIGNAL ;
    - q2a ( f2a QN ) ( f2b SI ) ( f2b D ) + USE SIGNAL ;
    # chain 3 misses the scan input of f3b
    - q3a ( f3a QN ) ( f3b D ) ( stray D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f0b QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( f1b QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( f2b QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( f3b QN ) + USE SIGNAL ;
    - ram_data_left ( ram_left rd_out[0] ) + USE SIGNAL ;
    - ram_data_right ( ram_right rd_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
