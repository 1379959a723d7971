# written by make_unlisted.py in this folder; run it again rather than edit this file
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_unlisted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 60000 ) ;

COMPONENTS 33 ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 20000 19980 ) N ;
    - spare_0_inv_0 INVx2_ASAP7_75t_R + PLACED ( 20162 19980 ) N ;
    - spare_0_inv_1 INVx2_ASAP7_75t_R + PLACED ( 20378 19980 ) N ;
    - spare_0_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 20594 19980 ) N ;
    - spare_0_nand_1 NAND2x1_ASAP7_75t_R + PLACED ( 20918 19980 ) N ;
    - spare_0_nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 21242 19980 ) N ;
    - spare_0_nor_1 NOR2x1_ASAP7_75t_R + PLACED ( 21566 19980 ) N ;
    - spare_0_ao22 AO22x1_ASAP7_75t_R + PLACED ( 21890 19980 ) N ;
    - spare_0_buf BUFx4f_ASAP7_75t_R + PLACED ( 20000 20250 ) FS ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 20432 20250 ) FS ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 60000 19980 ) N ;
    - spare_1_inv_0 INVx2_ASAP7_75t_R + PLACED ( 60162 19980 ) N ;
    - spare_1_inv_1 INVx2_ASAP7_75t_R + PLACED ( 60378 19980 ) N ;
    - spare_1_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 60594 19980 ) N ;
    - spare_1_nand_1 NAND2x1_ASAP7_75t_R + PLACED ( 60918 19980 ) N ;
    - spare_1_nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 61242 19980 ) N ;
    - spare_1_nor_1 NOR2x1_ASAP7_75t_R + PLACED ( 61566 19980 ) N ;
    - spare_1_ao22 AO22x1_ASAP7_75t_R + PLACED ( 61890 19980 ) N ;
    - spare_1_buf BUFx4f_ASAP7_75t_R + PLACED ( 60000 20250 ) FS ;
    - spare_1_flop SDFHx1_ASAP7_75t_L + PLACED ( 60432 20250 ) FS ;
    - spare_2_tie TIELOx1_ASAP7_75t_R + PLACED ( 100000 19980 ) N ;
    - spare_2_inv_0 INVx2_ASAP7_75t_R + PLACED ( 100162 19980 ) N ;
    - spare_2_inv_1 INVx2_ASAP7_75t_R + PLACED ( 100378 19980 ) N ;
    - spare_2_nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 100594 19980 ) N ;
    - spare_2_nand_1 NAND2x1_ASAP7_75t_R + PLACED ( 100918 19980 ) N ;
    - spare_2_nor_0 NOR2x1_ASAP7_75t_R + PLACED ( 101242 19980 ) N ;
    - spare_2_nor_1 NOR2x1_ASAP7_75t_R + PLACED ( 101566 19980 ) N ;
    - spare_2_ao22 AO22x1_ASAP7_75t_R + PLACED ( 101890 19980 ) N ;
    - spare_2_buf BUFx4f_ASAP7_75t_R + PLACED ( 100000 20250 ) FS ;
    - spare_2_flop SDFHx1_ASAP7_75t_L + PLACED ( 100432 20250 ) FS ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 20648 21330 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 60648 21330 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 100648 21330 ) N ;
END COMPONENTS

PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_0 + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out_net + DIRECTION OUTPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 15 ;
    - clk ( PIN clk ) ( spare_0_flop CLK ) ( spare_1_flop CLK ) ( spare_2_flop CLK )
      ( reg_0 CLK ) ( reg_1 CLK ) ( reg_2 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_0_flop SE ) ( spare_1_flop SE ) ( spare_2_flop SE ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( reg_0 D ) ( reg_1 D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( reg_2 QN ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_nand_0 A )
      ( spare_0_nand_0 B ) ( spare_0_nand_1 A ) ( spare_0_nand_1 B ) ( spare_0_nor_0 A )
      ( spare_0_nor_0 B ) ( spare_0_nor_1 A ) ( spare_0_nor_1 B ) ( spare_0_ao22 A1 )
      ( spare_0_ao22 A2 ) ( spare_0_ao22 B1 ) ( spare_0_ao22 B2 ) ( spare_0_buf A )
      ( spare_0_flop D ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_inv_1 A ) ( spare_1_nand_1 A ) ( spare_1_nand_1 B )
      ( spare_1_nor_0 A ) ( spare_1_nor_0 B ) ( spare_1_nor_1 A ) ( spare_1_nor_1 B )
      ( spare_1_ao22 A1 ) ( spare_1_ao22 A2 ) ( spare_1_ao22 B1 ) ( spare_1_ao22 B2 )
      ( spare_1_buf A ) ( spare_1_flop D ) + USE SIGNAL ;
    - eco_nand ( spare_1_inv_0 A ) ( spare_1_nand_0 Y ) + USE SIGNAL ;
    - data_0 ( spare_1_nand_0 A ) ( reg_0 QN ) + USE SIGNAL ;
    - data_1 ( spare_1_nand_0 B ) ( reg_1 QN ) + USE SIGNAL ;
    - spare_2_low ( spare_2_tie L ) ( spare_2_inv_0 A ) ( spare_2_inv_1 A ) ( spare_2_nand_0 A )
      ( spare_2_nand_0 B ) ( spare_2_nand_1 A ) ( spare_2_nand_1 B ) ( spare_2_nor_0 A )
      ( spare_2_nor_0 B ) ( spare_2_nor_1 A ) ( spare_2_nor_1 B ) ( spare_2_ao22 A1 )
      ( spare_2_ao22 A2 ) ( spare_2_ao22 B1 ) ( spare_2_ao22 B2 ) ( spare_2_buf A )
      ( spare_2_flop D ) + USE SIGNAL ;
    - eco_and ( reg_2 D ) ( spare_1_inv_0 Y ) + USE SIGNAL ;
    - scan_0 ( PIN scan_in ) ( spare_0_flop SI ) + USE SIGNAL ;
    - scan_1 ( spare_0_flop QN ) ( spare_1_flop SI ) + USE SIGNAL ;
    - scan_2 ( spare_1_flop QN ) ( spare_2_flop SI ) + USE SIGNAL ;
    - scan_out_net ( spare_2_flop QN ) ( PIN scan_out ) + USE SIGNAL ;
END NETS

END DESIGN
