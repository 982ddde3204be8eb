VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shinyanga_ddp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65952 53280 ) ;
ROW ROW_EVEN asap7sc7p5t 0 0 N DO 1221 BY 99 STEP 54 540 ;
ROW ROW_ODD asap7sc7p5t 0 270 FS DO 1221 BY 98 STEP 54 540 ;
COMPONENTS 73 ;
    - u_sensor thermal_monitor + FIXED ( 51952 39280 ) N ;
    - spare_c00r0_flop SDFHx1_ASAP7_75t_R + SOURCE USER + FIXED ( 14958 12960 ) N ;
    - spare_c00r0_xor2 XOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 16308 12960 ) N ;
    - spare_c00r0_nand2_a NAND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 16902 12960 ) N ;
    - spare_c00r0_oai22 OAI22x1_ASAP7_75t_R + SOURCE USER + FIXED ( 17442 12960 ) N ;
    - spare_c00r0_inv_a INVx2_ASAP7_75t_R + SOURCE USER + FIXED ( 14958 13230 ) FS ;
    - spare_c00r0_inv_b INVx2_ASAP7_75t_R + SOURCE USER + FIXED ( 15174 13230 ) FS ;
    - spare_c00r0_buf BUFx2_ASAP7_75t_R + SOURCE USER + FIXED ( 15390 13230 ) FS ;
    - spare_c00r0_nand2_b NAND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 15660 13230 ) FS ;
    - spare_c00r0_nor2_a NOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 16200 13230 ) FS ;
    - spare_c00r0_nor2_b NOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 16740 13230 ) FS ;
    - spare_c00r0_aoi22 AOI22x1_ASAP7_75t_R + SOURCE USER + FIXED ( 17280 13230 ) FS ;
    - spare_c00r0_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 17820 13230 ) FS ;
    - spare_c01r0_flop SDFHx1_ASAP7_75t_R + SOURCE USER + FIXED ( 47952 12960 ) N ;
    - spare_c01r0_xor2 XOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 49302 12960 ) N ;
    - spare_c01r0_nand2_a NAND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 49896 12960 ) N ;
    - spare_c01r0_oai22 OAI22x1_ASAP7_75t_R + SOURCE USER + FIXED ( 50436 12960 ) N ;
    - spare_c01r0_inv_a INVx2_ASAP7_75t_R + SOURCE USER + FIXED ( 47952 13230 ) FS ;
    - spare_c01r0_inv_b INVx2_ASAP7_75t_R + SOURCE USER + FIXED ( 48168 13230 ) FS ;
    - spare_c01r0_buf BUFx2_ASAP7_75t_R + SOURCE USER + FIXED ( 48384 13230 ) FS ;
    - spare_c01r0_nand2_b NAND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 48654 13230 ) FS ;
    - spare_c01r0_nor2_a NOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 49194 13230 ) FS ;
    - spare_c01r0_nor2_b NOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 49734 13230 ) FS ;
    - spare_c01r0_aoi22 AOI22x1_ASAP7_75t_R + SOURCE USER + FIXED ( 50274 13230 ) FS ;
    - spare_c01r0_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 50814 13230 ) FS ;
    - spare_c00r1_flop SDFHx1_ASAP7_75t_R + SOURCE USER + FIXED ( 14958 39690 ) FS ;
    - spare_c00r1_xor2 XOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 16308 39690 ) FS ;
    - spare_c00r1_nand2_a NAND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 16902 39690 ) FS ;
    - spare_c00r1_oai22 OAI22x1_ASAP7_75t_R + SOURCE USER + FIXED ( 17442 39690 ) FS ;
    - spare_c00r1_inv_a INVx2_ASAP7_75t_R + SOURCE USER + FIXED ( 14958 39960 ) N ;
    - spare_c00r1_inv_b INVx2_ASAP7_75t_R + SOURCE USER + FIXED ( 15174 39960 ) N ;
    - spare_c00r1_buf BUFx2_ASAP7_75t_R + SOURCE USER + FIXED ( 15390 39960 ) N ;
    - spare_c00r1_nand2_b NAND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 15660 39960 ) N ;
    - spare_c00r1_nor2_a NOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 16200 39960 ) N ;
    - spare_c00r1_nor2_b NOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 16740 39960 ) N ;
    - spare_c00r1_aoi22 AOI22x1_ASAP7_75t_R + SOURCE USER + FIXED ( 17280 39960 ) N ;
    - spare_c00r1_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 17820 39960 ) N ;
    - spare_c01r1_flop SDFHx1_ASAP7_75t_R + SOURCE USER + FIXED ( 40932 39690 ) FS ;
    - spare_c01r1_xor2 XOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 42282 39690 ) FS ;
    - spare_c01r1_nand2_a NAND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 42876 39690 ) FS ;
    - spare_c01r1_oai22 OAI22x1_ASAP7_75t_R + SOURCE USER + FIXED ( 43416 39690 ) FS ;
    - spare_c01r1_inv_a INVx2_ASAP7_75t_R + SOURCE USER + FIXED ( 40932 39960 ) N ;
    - spare_c01r1_inv_b INVx2_ASAP7_75t_R + SOURCE USER + FIXED ( 41148 39960 ) N ;
    - spare_c01r1_buf BUFx2_ASAP7_75t_R + SOURCE USER + FIXED ( 41364 39960 ) N ;
    - spare_c01r1_nand2_b NAND2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 41634 39960 ) N ;
    - spare_c01r1_nor2_a NOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 42174 39960 ) N ;
    - spare_c01r1_nor2_b NOR2x2_ASAP7_75t_R + SOURCE USER + FIXED ( 42714 39960 ) N ;
    - spare_c01r1_aoi22 AOI22x1_ASAP7_75t_R + SOURCE USER + FIXED ( 43254 39960 ) N ;
    - spare_c01r1_tielo TIELOx1_ASAP7_75t_R + SOURCE USER + FIXED ( 43794 39960 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_R + PLACED ( 32400 26460 ) N ;
    - clkbuf_leaf_0_clk BUFx12f_ASAP7_75t_R + PLACED ( 16200 26460 ) N ;
    - clkbuf_leaf_1_clk BUFx12f_ASAP7_75t_R + PLACED ( 48600 26460 ) N ;
    - scan_enable_buffer_0 BUFx4_ASAP7_75t_R + PLACED ( 32400 27000 ) N ;
    - port_buffer_scan_in_0 BUFx4_ASAP7_75t_R + PLACED ( 540 5400 ) N ;
    - port_buffer_scan_out_0 BUFx4_ASAP7_75t_R + PLACED ( 540 6480 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 27000 40500 ) N ;
    - u_ahb.read_id_reg SDFHx1_ASAP7_75t_R + PLACED ( 5400 21600 ) N ;
    - u_ahb._10_ AND2x2_ASAP7_75t_R + PLACED ( 5400 22680 ) N ;
    - u_ahb.g_revision\[0\].u_tie.u_cell TIELOx1_ASAP7_75t_R + PLACED ( 5400 23220 ) N ;
    - u_ahb._11_ AND2x2_ASAP7_75t_R + PLACED ( 5940 22680 ) N ;
    - u_ahb.g_revision\[1\].u_tie.u_cell TIEHIx1_ASAP7_75t_R + PLACED ( 5940 23220 ) N ;
    - u_ahb._12_ AND2x2_ASAP7_75t_R + PLACED ( 6480 22680 ) N ;
    - u_ahb.g_revision\[2\].u_tie.u_cell TIELOx1_ASAP7_75t_R + PLACED ( 6480 23220 ) N ;
    - u_ahb._13_ AND2x2_ASAP7_75t_R + PLACED ( 7020 22680 ) N ;
    - u_ahb.g_revision\[3\].u_tie.u_cell TIELOx1_ASAP7_75t_R + PLACED ( 7020 23220 ) N ;
    - u_ahb._14_ AND2x2_ASAP7_75t_R + PLACED ( 7560 22680 ) N ;
    - u_ahb.g_revision\[4\].u_tie.u_cell TIELOx1_ASAP7_75t_R + PLACED ( 7560 23220 ) N ;
    - u_ahb._15_ AND2x2_ASAP7_75t_R + PLACED ( 8100 22680 ) N ;
    - u_ahb.g_revision\[5\].u_tie.u_cell TIELOx1_ASAP7_75t_R + PLACED ( 8100 23220 ) N ;
    - u_ahb._16_ AND2x2_ASAP7_75t_R + PLACED ( 8640 22680 ) N ;
    - u_ahb.g_revision\[6\].u_tie.u_cell TIELOx1_ASAP7_75t_R + PLACED ( 8640 23220 ) N ;
    - u_ahb._17_ AND2x2_ASAP7_75t_R + PLACED ( 9180 22680 ) N ;
    - u_ahb.g_revision\[7\].u_tie.u_cell TIELOx1_ASAP7_75t_R + PLACED ( 9180 23220 ) N ;
END COMPONENTS
PINS 13 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 24 ) + FIXED ( 32976 53256 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 5000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 5400 ) N ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 21600 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 6480 ) N ;
    - hrdata[0] + NET hrdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 22680 ) N ;
    - hrdata[1] + NET hrdata[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 22896 ) N ;
    - hrdata[2] + NET hrdata[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 23112 ) N ;
    - hrdata[3] + NET hrdata[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 23328 ) N ;
    - hrdata[4] + NET hrdata[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 23544 ) N ;
    - hrdata[5] + NET hrdata[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 23760 ) N ;
    - hrdata[6] + NET hrdata[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 23976 ) N ;
    - hrdata[7] + NET hrdata[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + FIXED ( 0 24192 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 49952 37280 ) ( 65952 53280 ) ;
    - PLACEMENT RECT ( 44000 26640 ) ( 65952 53280 ) ;
END BLOCKAGES
NETS 36 ;
    - spare_c00r0_low ( spare_c00r0_tielo L ) ( spare_c00r0_flop D ) ( spare_c00r0_xor2 A ) ( spare_c00r0_xor2 B ) ( spare_c00r0_nand2_a A ) ( spare_c00r0_nand2_a B )
      ( spare_c00r0_oai22 A1 ) ( spare_c00r0_oai22 A2 ) ( spare_c00r0_oai22 B1 ) ( spare_c00r0_oai22 B2 ) ( spare_c00r0_inv_a A ) ( spare_c00r0_inv_b A )
      ( spare_c00r0_buf A ) ( spare_c00r0_nand2_b A ) ( spare_c00r0_nand2_b B ) ( spare_c00r0_nor2_a A ) ( spare_c00r0_nor2_a B ) ( spare_c00r0_nor2_b A )
      ( spare_c00r0_nor2_b B ) ( spare_c00r0_aoi22 A1 ) ( spare_c00r0_aoi22 A2 ) ( spare_c00r0_aoi22 B1 ) ( spare_c00r0_aoi22 B2 ) + USE SIGNAL ;
    - spare_c01r0_low ( spare_c01r0_tielo L ) ( spare_c01r0_flop D ) ( spare_c01r0_xor2 A ) ( spare_c01r0_xor2 B ) ( spare_c01r0_nand2_a A ) ( spare_c01r0_nand2_a B )
      ( spare_c01r0_oai22 A1 ) ( spare_c01r0_oai22 A2 ) ( spare_c01r0_oai22 B1 ) ( spare_c01r0_oai22 B2 ) ( spare_c01r0_inv_a A ) ( spare_c01r0_inv_b A )
      ( spare_c01r0_buf A ) ( spare_c01r0_nand2_b A ) ( spare_c01r0_nand2_b B ) ( spare_c01r0_nor2_a A ) ( spare_c01r0_nor2_a B ) ( spare_c01r0_nor2_b A )
      ( spare_c01r0_nor2_b B ) ( spare_c01r0_aoi22 A1 ) ( spare_c01r0_aoi22 A2 ) ( spare_c01r0_aoi22 B1 ) ( spare_c01r0_aoi22 B2 ) + USE SIGNAL ;
    - spare_c00r1_low ( spare_c00r1_tielo L ) ( spare_c00r1_flop D ) ( spare_c00r1_xor2 A ) ( spare_c00r1_xor2 B ) ( spare_c00r1_nand2_a A ) ( spare_c00r1_nand2_a B )
      ( spare_c00r1_oai22 A1 ) ( spare_c00r1_oai22 A2 ) ( spare_c00r1_oai22 B1 ) ( spare_c00r1_oai22 B2 ) ( spare_c00r1_inv_a A ) ( spare_c00r1_inv_b A )
      ( spare_c00r1_buf A ) ( spare_c00r1_nand2_b A ) ( spare_c00r1_nand2_b B ) ( spare_c00r1_nor2_a A ) ( spare_c00r1_nor2_a B ) ( spare_c00r1_nor2_b A )
      ( spare_c00r1_nor2_b B ) ( spare_c00r1_aoi22 A1 ) ( spare_c00r1_aoi22 A2 ) ( spare_c00r1_aoi22 B1 ) ( spare_c00r1_aoi22 B2 ) + USE SIGNAL ;
    - spare_c01r1_low ( spare_c01r1_tielo L ) ( spare_c01r1_flop D ) ( spare_c01r1_xor2 A ) ( spare_c01r1_xor2 B ) ( spare_c01r1_nand2_a A ) ( spare_c01r1_nand2_a B )
      ( spare_c01r1_oai22 A1 ) ( spare_c01r1_oai22 A2 ) ( spare_c01r1_oai22 B1 ) ( spare_c01r1_oai22 B2 ) ( spare_c01r1_inv_a A ) ( spare_c01r1_inv_b A )
      ( spare_c01r1_buf A ) ( spare_c01r1_nand2_b A ) ( spare_c01r1_nand2_b B ) ( spare_c01r1_nor2_a A ) ( spare_c01r1_nor2_a B ) ( spare_c01r1_nor2_b A )
      ( spare_c01r1_nor2_b B ) ( spare_c01r1_aoi22 A1 ) ( spare_c01r1_aoi22 A2 ) ( spare_c01r1_aoi22 B1 ) ( spare_c01r1_aoi22 B2 ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_leaf_0_clk A ) ( clkbuf_leaf_1_clk A ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_ahb.read_id_reg CLK ) ( spare_c00r0_flop CLK ) ( spare_c00r1_flop CLK ) + USE CLOCK ;
    - clknet_leaf_1_clk ( clkbuf_leaf_1_clk Y ) ( spare_c01r0_flop CLK ) ( spare_c01r1_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_enable_buffer_0 A ) + USE SIGNAL ;
    - scan_enable_0 ( scan_enable_buffer_0 Y ) ( u_ahb.read_id_reg SE ) ( spare_c00r0_flop SE ) ( spare_c00r1_flop SE )
      ( spare_c01r0_flop SE ) ( spare_c01r1_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( port_buffer_scan_in_0 A ) + USE SIGNAL ;
    - scan_in_0 ( port_buffer_scan_in_0 Y ) ( u_ahb.read_id_reg SI ) + USE SIGNAL ;
    - hsel ( PIN hsel ) ( u_ahb.read_id_reg D ) + USE SIGNAL ;
    - u_ahb.read_id_n ( u_ahb.read_id_reg QN ) ( spare_c00r0_flop SI )
      ( u_ahb._10_ B ) ( u_ahb._11_ B ) ( u_ahb._12_ B ) ( u_ahb._13_ B ) ( u_ahb._14_ B ) ( u_ahb._15_ B ) ( u_ahb._16_ B ) ( u_ahb._17_ B ) + USE SIGNAL ;
    - scan_link_1 ( spare_c00r0_flop QN ) ( spare_c00r1_flop SI ) + USE SIGNAL ;
    - scan_link_2 ( spare_c00r1_flop QN ) ( hold1 A ) + USE SIGNAL ;
    - scan_link_3 ( hold1 Y ) ( spare_c01r1_flop SI ) + USE SIGNAL ;
    - scan_link_4 ( spare_c01r1_flop QN ) ( spare_c01r0_flop SI ) + USE SIGNAL ;
    - scan_link_5 ( spare_c01r0_flop QN ) ( port_buffer_scan_out_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( port_buffer_scan_out_0 Y ) + USE SIGNAL ;
    - u_ahb.revision\[0\] ( u_ahb.g_revision\[0\].u_tie.u_cell L ) ( u_ahb._10_ A ) + USE SIGNAL ;
    - hrdata[0] ( PIN hrdata[0] ) ( u_ahb._10_ Y ) + USE SIGNAL ;
    - u_ahb.revision\[1\] ( u_ahb.g_revision\[1\].u_tie.u_cell H ) ( u_ahb._11_ A ) + USE SIGNAL ;
    - hrdata[1] ( PIN hrdata[1] ) ( u_ahb._11_ Y ) + USE SIGNAL ;
    - u_ahb.revision\[2\] ( u_ahb.g_revision\[2\].u_tie.u_cell L ) ( u_ahb._12_ A ) + USE SIGNAL ;
    - hrdata[2] ( PIN hrdata[2] ) ( u_ahb._12_ Y ) + USE SIGNAL ;
    - u_ahb.revision\[3\] ( u_ahb.g_revision\[3\].u_tie.u_cell L ) ( u_ahb._13_ A ) + USE SIGNAL ;
    - hrdata[3] ( PIN hrdata[3] ) ( u_ahb._13_ Y ) + USE SIGNAL ;
    - u_ahb.revision\[4\] ( u_ahb.g_revision\[4\].u_tie.u_cell L ) ( u_ahb._14_ A ) + USE SIGNAL ;
    - hrdata[4] ( PIN hrdata[4] ) ( u_ahb._14_ Y ) + USE SIGNAL ;
    - u_ahb.revision\[5\] ( u_ahb.g_revision\[5\].u_tie.u_cell L ) ( u_ahb._15_ A ) + USE SIGNAL ;
    - hrdata[5] ( PIN hrdata[5] ) ( u_ahb._15_ Y ) + USE SIGNAL ;
    - u_ahb.revision\[6\] ( u_ahb.g_revision\[6\].u_tie.u_cell L ) ( u_ahb._16_ A ) + USE SIGNAL ;
    - hrdata[6] ( PIN hrdata[6] ) ( u_ahb._16_ Y ) + USE SIGNAL ;
    - u_ahb.revision\[7\] ( u_ahb.g_revision\[7\].u_tie.u_cell L ) ( u_ahb._17_ A ) + USE SIGNAL ;
    - hrdata[7] ( PIN hrdata[7] ) ( u_ahb._17_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
