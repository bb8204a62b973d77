VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hie ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
COMPONENTS 13 ;
    - g_bank[0].u_bank.u_pointer.u_macro fakeram7_2048x39 + FIXED ( 22032 2160 ) N ;
    - g_bank[0].u_bank.u_bucket.u_macro fakeram_256x128 + FIXED ( 60048 20250 ) FS ;
    - u_sensor thermal_sensor + FIXED ( 300024 150120 ) N ;
    - near_sensor INVx1_ASAP7_75t_R + PLACED ( 298026 150120 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 100008 50040 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 110016 50040 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 120024 50040 ) N ;
    - f3 DFFHQNx1_ASAP7_75t_R + PLACED ( 130032 50040 ) N ;
    - tie0 TIELOx1_ASAP7_75t_R + PLACED ( 140040 50040 ) N ;
    - u_float BUFx2_ASAP7_75t_R ;
    - trim_far SDFHx1_ASAP7_75t_R + PLACED ( 250000 150120 ) N ;
    - trim_inv INVx1_ASAP7_75t_R + PLACED ( 251512 150120 ) N ;
    - code_near SDFHx1_ASAP7_75t_R + PLACED ( 297000 156870 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -98000 ) ( 800 98000 )
        + FIXED ( 50000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -98000 ) ( 60 98000 )
        + FIXED ( 60000 100000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 200004 250 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 200004 199750 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 40020 250 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 41028 250 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 42036 250 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 399750 100020 ) N ;
    - tbus_in[0] + NET tbus_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -250 ) ( 16 250 )
        + FIXED ( 250016 250 ) N ;
    - ahb_irq + NET ahb_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -250 ) ( 20 250 )
        + FIXED ( 210004 199750 ) N ;
END PINS
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 300024 150120 ) ( 322024 166120 ) ;
    - LAYER M2 RECT ( 300024 150120 ) ( 322024 166120 ) ;
    - LAYER M3 RECT ( 300024 150120 ) ( 322024 166120 ) ;
    - LAYER M4 RECT ( 300324 150120 ) ( 322024 166120 ) ;
    - PLACEMENT RECT ( 296024 146120 ) ( 326024 170120 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 397840 2160 )
      NEW M5 120 + SHAPE STRIPE ( 80000 2160 ) ( 80000 197840 )
      NEW M6 288 + SHAPE STRIPE ( 2160 90000 ) ( 397840 90000 )
      NEW M7 544 + SHAPE STRIPE ( 100000 2160 ) ( 100000 197840 )
      NEW M7 544 + SHAPE STRIPE ( 150000 2160 ) ( 150000 197840 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 120000 ) ( 397840 120000 )
      NEW M9 1600 + SHAPE STRIPE ( 50000 2160 ) ( 50000 197840 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 397840 2430 )
      NEW M5 120 + SHAPE STRIPE ( 60000 2160 ) ( 60000 197840 )
      NEW M6 288 + SHAPE STRIPE ( 2160 95000 ) ( 397840 95000 )
      NEW M7 544 + SHAPE STRIPE ( 250016 2160 ) ( 250016 197840 )
      NEW M7 544 + SHAPE STRIPE ( 260256 2160 ) ( 260256 197840 ) ;
END SPECIALNETS
NETS 15 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f3 CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( f2 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) ( f2 SE ) + USE SIGNAL ;
    - tied ( tie0 L ) ( f1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - chain_0 ( f0 QN ) ( f2 SI ) ( near_sensor A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( f2 QN ) + USE SIGNAL ;
    - cmd_valid ( PIN cmd_valid ) ( f0 D ) ( f1 SI ) + USE SIGNAL ;
    - data_1 ( f1 QN ) ( f3 D ) + USE SIGNAL ;
    - data_2 ( near_sensor Y ) ( f1 D ) ( f2 D ) + USE SIGNAL ;
    - ahb_irq ( PIN ahb_irq ) ( f3 QN ) + USE SIGNAL ;
    - tbus_in[0] ( PIN tbus_in[0] ) ( u_float A ) + USE SIGNAL ;
    - trim_q ( trim_far QN ) ( trim_inv A ) + USE SIGNAL ;
    - trim_0 ( trim_inv Y ) ( u_sensor trim[0] ) + USE SIGNAL ;
    - code_0 ( u_sensor code[0] ) ( code_near D ) + USE SIGNAL ;
END NETS
END DESIGN
