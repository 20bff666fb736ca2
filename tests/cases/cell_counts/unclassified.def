# One cell from synthesis, one from each of four flow steps, and two that no
# step names: a spare buffer, and a tie cell whose name is not its load's
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tep_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;

COMPONENTS 8 ;
- _1_ sg13g2_nand2_1 + PLACED ( 20160 3780 ) N ;
- _2_ sg13g2_sdfrbpq_1 + PLACED ( 30240 3780 ) N ;
- _2__1 sg13g2_tiehi + PLACED ( 30240 11340 ) N ;
- hold3 sg13g2_dlygate4sd3_1 + PLACED ( 20160 11340 ) N ;
- input4 sg13g2_buf_1 + PLACED ( 10080 3780 ) N ;
- FILLER_0_0 sg13g2_fill_2 + PLACED ( 10080 11340 ) N ;
- spare_buffer_0 sg13g2_buf_1 + PLACED ( 40320 18900 ) N ;
- stray_tie_0 sg13g2_tielo + PLACED ( 20160 18900 ) N ;
END COMPONENTS

PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 100 1000 ) N ;
- a + NET a + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 100 5000 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 59900 5000 ) N ;
END PINS

NETS 8 ;
- clk ( PIN clk ) ( _2_ CLK ) + USE CLOCK ;
- a ( PIN a ) ( input4 A ) ;
- a_buffered ( input4 X ) ( _1_ A ) ( hold3 A ) ;
- b_low ( stray_tie_0 L_LO ) ( _1_ B ) ;
- d ( hold3 X ) ( _2_ D ) ;
- y ( _1_ Y ) ( spare_buffer_0 A ) ;
- reset_tie ( _2__1 L_HI ) ( _2_ RESET_B ) ;
- q ( _2_ Q ) ( PIN q ) ;
END NETS

END DESIGN
