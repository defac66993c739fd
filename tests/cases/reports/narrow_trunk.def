# narrow_trunk: both trunk nets carry clock_trunk on Metal4, but the one below the root tapers to the default width
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN narrow_trunk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;

ROW ROW_0 CoreSite 1920 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 100 BY 1 STEP 480 0 ;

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

COMPONENTS 4 ;
- root sg13g2_buf_8 + PLACED ( 2400 3780 ) N ;
- leaf sg13g2_buf_4 + PLACED ( 2400 7560 ) FS ;
- f0 sg13g2_sdfrbpq_1 + PLACED ( 9600 3780 ) N ;
- f1 sg13g2_sdfrbpq_1 + PLACED ( 9600 7560 ) FS ;
END COMPONENTS

PINS 1 ;
- link_clk + NET link_clk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 3 ;
- link_clk ( PIN link_clk ) ( root A ) + ROUTED Metal4 ( 1000 5000 ) ( 2800 5000 ) + NONDEFAULTRULE clock_trunk + USE CLOCK ;
- trunk ( root X ) ( leaf A ) + ROUTED Metal4 ( 3000 5000 ) ( 3000 6000 )
    NEW Metal4 TAPER ( 3000 6000 ) ( 3000 9000 ) + NONDEFAULTRULE clock_trunk + USE CLOCK ;
- leaf_clk ( leaf X ) ( f0 CLK ) ( f1 CLK ) + USE CLOCK ;
END NETS

END DESIGN
