VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shinyanga_ddp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 21600 ) ;
ROW ROW_0 asap7sc7p5t 0 2700 N DO 300 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via1_2_4000_18_1_112_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 112  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CLOCK_RULE
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - u_sensor thermal_monitor + FIXED ( 20000 5130 ) N ;
    - u_sensor_if._1_ BUFx2_ASAP7_75t_R + PLACED ( 10000 2700 ) N ;
    - u_sensor_if._2_ BUFx2_ASAP7_75t_R + PLACED ( 36000 2700 ) N ;
    - u_sensor_if._3_ BUFx2_ASAP7_75t_R + PLACED ( 12000 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 2700 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2700 ) ( 16000 2700 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 2700 ) ( 16000 2700 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 8000 2700 ) via1_2_4000_18_1_112_36_36
      NEW M6 288 + SHAPE STRIPE ( 18000 6130 ) ( 34000 6130 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 24 + SHAPE STRIPE ( 38000 0 ) ( 38000 21600 ) ;
END SPECIALNETS
NETS 3 ;
    - sensor_clk ( u_sensor_if._1_ Y ) ( u_sensor clk ) + USE CLOCK + NONDEFAULTRULE CLOCK_RULE
      + ROUTED M2 ( 10125 2727 ) ( 19899 * )
      NEW M3 ( 19899 2727 ) ( * 7302 )
      NEW M4 ( 19899 7302 ) ( 20012 * )
      NEW M3 ( 19899 7302 ) VIA34
      NEW M2 ( 19899 2727 ) VIA23
      NEW M1 ( 10125 2727 ) VIA12 ;
    - valid ( u_sensor valid ) ( u_sensor_if._2_ A ) + USE SIGNAL
      + ROUTED M4 ( 31988 13062 ) ( 36099 * )
      NEW M3 ( 36099 13062 ) ( * 2727 )
      NEW M3 ( 36099 2727 ) RECT ( -9 -20 9 0 )
      NEW M3 ( 36099 13062 ) VIA34
      NEW M2 ( 36099 2727 ) VIA23
      NEW M1 ( 36099 2727 ) VIA12 ;
    - bypass ( u_sensor_if._3_ Y ) ( u_sensor_if._2_ B ) + USE SIGNAL
      + ROUTED M3 ( 12099 2727 ) ( * 19000 )
      NEW M5 ( 12099 19000 ) ( 36099 * )
      NEW M3 ( 36099 19000 ) ( * 18000 )
      NEW M4 ( 12099 19000 ) VIA45
      NEW M3 ( 12099 19000 ) VIA34
      NEW M4 ( 36099 19000 ) VIA45
      NEW M3 ( 36099 19000 ) VIA34 ;
END NETS
END DESIGN
