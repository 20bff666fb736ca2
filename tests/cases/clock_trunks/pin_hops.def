VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_hop_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;

# Two trunk hops on Metal3 between a buffer's output and the next buffer's
# input, as between abutting delay buffers. sg13g2_buf_8 has A at x 0.57 to
# 1.51 um and X at x 2.2 to 5.95 um of the cell. The pin access allowance is
# 2 um around each pin.
# - hop_covered: X of b0 ends at 8.03 um, so its allowance ends at 10.03; A of
#   b1 starts at 11.29, so its allowance starts at 9.29. Neither allowance
#   holds both ends of the segment, but together they cover all of it.
# - hop_gap: X of b1 ends at 16.67 (allowance to 18.67); A of b2 starts at
#   21.85 (allowance from 19.85), which leaves 1.18 um of Metal3 outside.
COMPONENTS 4 ;
- b0 sg13g2_buf_8 + PLACED ( 2080 1260 ) N ;
- b1 sg13g2_buf_8 + PLACED ( 10720 1260 ) N ;
- b2 sg13g2_buf_8 + PLACED ( 21280 1260 ) N ;
- flop_0 sg13g2_dfrbp_1 + PLACED ( 30240 1260 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 -300 ) ( 100 300 )
  + PLACED ( 3120 1300 ) N ;
END PINS

NETS 4 ;
- clk ( PIN clk ) ( b0 A ) + USE CLOCK
  + ROUTED Metal2 ( 3120 1300 ) ( * 2940 ) Via1_XX ;
- hop_covered ( b0 X ) ( b1 A ) + USE CLOCK
  + ROUTED Metal1 ( 7600 2940 ) Via1_XX
    NEW Metal2 ( 7600 2940 ) Via2_XX
    NEW Metal3 ( 7600 2940 ) ( 11760 * ) Via2_XX
    NEW Metal2 ( 11760 2940 ) Via1_XX ;
- hop_gap ( b1 X ) ( b2 A ) + USE CLOCK
  + ROUTED Metal1 ( 16240 2940 ) Via1_XX
    NEW Metal2 ( 16240 2940 ) Via2_XX
    NEW Metal3 ( 16240 2940 ) ( 22320 * ) Via2_XX
    NEW Metal2 ( 22320 2940 ) Via1_XX ;
- clknet_leaf ( b2 X ) ( flop_0 CLK ) + USE CLOCK
  + ROUTED Metal2 ( 26800 2940 ) ( 31200 * ) ;
END NETS

END DESIGN
