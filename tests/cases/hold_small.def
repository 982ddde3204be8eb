VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shinyanga_ddp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 21600 ) ;
COMPONENTS 16 ;
    - \u_placement.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - \u_placement._1_ INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - \u_align.beat[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - \u_placement.queued_line[0]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - hold3 HB2xp67_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - \u_placement.queued_line[1]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - \u_placement._2_ AND2x2_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - hold4 HB1xp67_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - \u_placement.active_line[0]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - hold5 HB3xp67_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - hold6 HB1xp67_ASAP7_75t_R + PLACED ( 13000 0 ) N ;
    - \u_tx_station_west.q[0]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 15000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
