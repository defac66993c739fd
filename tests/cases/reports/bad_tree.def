# bad_tree: the trunk net is on Metal2 without clock_trunk, f2 is clocked from data_in, the core is about a fifth full
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;

ROW ROW_0 CoreSite 1920 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1920 11340 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 1920 15120 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 1920 18900 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 1920 22680 FS DO 100 BY 1 STEP 480 0 ;

NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER Metal1 WIDTH 160 SPACING 180
  + LAYER Metal2 WIDTH 200 SPACING 210
  + LAYER Metal3 WIDTH 200 SPACING 210
  + LAYER Metal4 WIDTH 400 SPACING 420
  + LAYER Metal5 WIDTH 400 SPACING 420
  + LAYER TopMetal1 WIDTH 1640 SPACING 1640
  + LAYER TopMetal2 WIDTH 2000 SPACING 2000 ;
END NONDEFAULTRULES

COMPONENTS 5 ;
- root sg13g2_buf_8 + PLACED ( 2400 3780 ) N ;
- leaf sg13g2_buf_4 + PLACED ( 2400 7560 ) FS ;
- f0 sg13g2_sdfrbpq_1 + PLACED ( 9600 3780 ) N ;
- f1 sg13g2_sdfrbpq_1 + PLACED ( 9600 7560 ) FS ;
- f2 sg13g2_sdfrbpq_1 + PLACED ( 9600 11340 ) N ;
END COMPONENTS

PINS 2 ;
- link_clk + NET link_clk + DIRECTION INPUT + USE CLOCK ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 4 ;
- link_clk ( PIN link_clk ) ( root A ) + USE CLOCK ;
- trunk ( root X ) ( leaf A ) + ROUTED Metal2 ( 3000 5000 ) ( 3000 9000 ) + USE CLOCK ;
- leaf_clk ( leaf X ) ( f0 CLK ) ( f1 CLK ) + USE CLOCK ;
- data_in ( PIN data_in ) ( f2 CLK ) ;
END NETS

END DESIGN
