VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shinyanga_ddp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 16200 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1000 270 ) FS ;
    - decap_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 1108 0 ) N ;
    - filler_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1432 0 ) N ;
    - input_buffer BUFx2_ASAP7_75t_R + PLACED ( 1108 270 ) FS ;
    - gate NAND2xp5_ASAP7_75t_R + PLACED ( 1378 270 ) FS ;
    - held$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1594 270 ) FS ;
    - output_inverter INVx1_ASAP7_75t_R + PLACED ( 1486 0 ) N ;
    - ready_tie TIEHIx1_ASAP7_75t_R + PLACED ( 1648 0 ) N ;
    - u_sensor thermal_monitor + FIXED ( 4000 2000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL ;
    - sensor_clk + NET sensor_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 20000 270 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 ) ;
END SPECIALNETS
NETS 10 ;
    - clk ( PIN clk ) ( held$_DFF_P_ CLK ) + USE CLOCK ;
    - data_in[0] ( PIN data_in[0] ) ( input_buffer A ) + USE SIGNAL ;
    - data_in[1] ( PIN data_in[1] ) ( gate B ) ( u_sensor average[1] ) + USE SIGNAL
      + ROUTED M2 ( 1400 400 ) ( 4000 * )
      NEW M3 ( 4000 400 ) ( * 2100 ) ;
    - data_buffered ( input_buffer Y ) ( gate A ) ( u_sensor average[0] ) + USE SIGNAL ;
    - gated ( gate Y ) ( held$_DFF_P_ D ) + USE SIGNAL ;
    - held_n ( held$_DFF_P_ QN ) ( output_inverter A ) ( u_sensor enable ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( output_inverter Y ) + USE SIGNAL ;
    - ready ( PIN ready ) ( ready_tie H ) + USE SIGNAL ;
    - sensor_clk ( PIN sensor_clk ) ( u_sensor clk ) + USE CLOCK ;
    - sensor_valid ( u_sensor valid ) + USE SIGNAL ;
END NETS
END DESIGN
