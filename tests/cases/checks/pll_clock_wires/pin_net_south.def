# excerpt of release 4.0's routed DEF (final stage): the header lines, the net _014674_ (on the PLL's
# lock), and the PLL and the cell on that net; its M5 wire from the pin, which started at 38.124 um,
# was made to start at 30.0 um, so that it runs over the PLL south of the opening at its pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 411102 85590 ) ;
COMPONENTS 2 ;
    - rebuffer744 BUFx6f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 171396 42930 ) FS ;
    - u_pll.u_pll pll_dec + FIXED ( 193644 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - _014674_ ( u_pll.u_pll lock ) ( rebuffer744 A ) + USE SIGNAL
      + ROUTED M5 ( 207276 42960 ) RECT ( -12 15 12 28 ) 
      NEW M5 ( 173964 43088 ) RECT ( -12 15 12 28 ) 
      NEW M3 ( 171765 42975 ) RECT ( -9 5 9 29 ) 
      NEW M7 ( 202192 42960 ) ( * 43088 )
      NEW M6 ( 173964 43088 ) ( 202192 * )
      NEW M6 ( 202192 42960 ) ( 207276 * )
      NEW M5 ( 207276 30000 ) ( * 42960 ) 
      NEW M5 ( 173964 42924 ) ( * 43088 )
      NEW M4 ( 171765 42924 ) ( 173964 * )
      NEW M3 ( 171765 42924 ) ( * 42975 )
      NEW M2 ( 171423 42975 ) ( 171765 * )
      NEW M6 ( 202192 43088 ) VIA67
      NEW M6 ( 202192 42960 ) VIA67
      NEW M5 ( 173964 43088 ) VIA56
      NEW M5 ( 207276 42960 ) VIA56
      NEW M4 ( 173964 42924 ) VIA45
      NEW M3 ( 171765 42924 ) VIA34
      NEW M2 ( 171765 42975 ) VIA23
      NEW M1 ( 171423 42975 ) VIA12 ;
END NETS
END DESIGN
