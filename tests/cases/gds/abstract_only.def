# coiba_jbr with one partition as its abstract only, the merge's failure; gds_check bad case
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN coiba_jbr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 600000 ) ;

COMPONENTS 1 ;
- u_link0 jbr_link + PLACED ( 10000 10000 ) N ;
END COMPONENTS

END DESIGN
