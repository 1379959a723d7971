# excerpt of release 4.0's routed DEF (final stage): the header lines, the net net1418, and the PLL and
# the two cells on it; the net's M5 wire at x 206.172 um was made to end at x 206.280 um, a diagonal
# that DEF routing cannot express
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 411102 85590 ) ;
COMPONENTS 3 ;
    - rebuffer1426 INVx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 160488 38880 ) N ;
    - rebuffer1427 INVx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 230472 39150 ) FS ;
    - u_pll.u_pll pll_dec + FIXED ( 193644 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - net1418 ( rebuffer1426 Y ) ( rebuffer1427 A ) + USE SIGNAL
      + ROUTED M5 ( 224652 37968 ) RECT ( -12 -28 12 -15 ) 
      NEW M5 ( 206172 39184 ) RECT ( -12 15 12 28 ) 
      NEW M5 ( 206172 37968 ) RECT ( -12 -28 12 -15 ) 
      NEW M6 ( 206172 37968 ) RECT ( -26 -16 -7 16 ) 
      NEW M6 ( 194320 36624 ) RECT ( 11 -16 38 16 ) 
      NEW M4 ( 160668 39084 ) RECT ( 11 -12 37 12 ) 
      NEW M5 ( 160668 39184 ) RECT ( -12 15 12 28 ) 
      NEW M7 ( 205712 39184 ) ( * 42640 )
      NEW M7 ( 202192 42512 ) ( * 42640 )
      NEW M7 ( 199696 38288 ) ( * 42512 )
      NEW M7 ( 196688 37648 ) ( * 38288 )
      NEW M7 ( 194320 36624 ) ( * 37648 )
      NEW M7 ( 191760 36624 ) ( * 36880 )
      NEW M7 ( 188432 36880 ) ( * 39184 )
      NEW M6 ( 202192 42640 ) ( 205712 * )
      NEW M6 ( 199696 42512 ) ( 202192 * )
      NEW M6 ( 205712 39184 ) ( 206172 * )
      NEW M6 ( 160668 39184 ) ( 188432 * )
      NEW M6 ( 196688 38288 ) ( 199696 * )
      NEW M6 ( 206172 37968 ) ( 224652 * )
      NEW M6 ( 194320 37648 ) ( 196688 * )
      NEW M6 ( 188432 36880 ) ( 191760 * )
      NEW M6 ( 191760 36624 ) ( 194320 * )
      NEW M5 ( 224652 37968 ) ( * 38172 )
      NEW M5 ( 206172 37968 ) ( 206280 39184 )
      NEW M5 ( 160668 39084 ) ( * 39184 )
      NEW M4 ( 160641 39084 ) ( 160668 * )
      NEW M4 ( 224652 38172 ) ( 229797 * )
      NEW M3 ( 229797 38172 ) ( * 39195 )
      NEW M3 ( 160641 39069 ) ( * 39084 )
      NEW M2 ( 229797 39195 ) ( 230499 * )
      NEW M2 ( 160623 39069 ) ( 160641 * )
      NEW M6 ( 205712 42640 ) VIA67
      NEW M6 ( 202192 42640 ) VIA67
      NEW M6 ( 202192 42512 ) VIA67
      NEW M6 ( 199696 42512 ) VIA67
      NEW M6 ( 205712 39184 ) VIA67
      NEW M6 ( 188432 39184 ) VIA67
      NEW M6 ( 199696 38288 ) VIA67
      NEW M6 ( 196688 38288 ) VIA67
      NEW M6 ( 196688 37648 ) VIA67
      NEW M6 ( 194320 37648 ) VIA67
      NEW M6 ( 191760 36880 ) VIA67
      NEW M6 ( 188432 36880 ) VIA67
      NEW M6 ( 194320 36624 ) VIA67
      NEW M6 ( 191760 36624 ) VIA67
      NEW M5 ( 206172 39184 ) VIA56
      NEW M5 ( 160668 39184 ) VIA56
      NEW M5 ( 224652 37968 ) VIA56
      NEW M5 ( 206172 37968 ) VIA56
      NEW M4 ( 160668 39084 ) VIA45
      NEW M4 ( 224652 38172 ) VIA45
      NEW M3 ( 160641 39084 ) VIA34
      NEW M3 ( 229797 38172 ) VIA34
      NEW M2 ( 229797 39195 ) VIA23
      NEW M2 ( 160641 39069 ) VIA23
      NEW M1 ( 230499 39195 ) VIA12
      NEW M1 ( 160623 39069 ) VIA12 ;
END NETS
END DESIGN
