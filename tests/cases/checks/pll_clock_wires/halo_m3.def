# excerpt of release 4.0's routed DEF (final stage): the header lines, the net fetch_data[19] and the
# PLL and the port buffer on that net; its M3 wire at x 188.577 um, whose edge lies 58 nm west of the
# PLL's halo, was moved 0.216 um east with the M2 wires and vias at its ends, into the halo
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 411102 85590 ) ;
COMPONENTS 2 ;
    - output397 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 188244 28620 ) N ;
    - u_pll.u_pll pll_dec + FIXED ( 193644 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - fetch_data[19] ( PIN fetch_data[19] ) ( output397 Y ) + USE SIGNAL
      + ROUTED M6 ( 230172 144 ) RECT ( 7 -16 30 16 ) 
      NEW M5 ( 230172 144 ) RECT ( -12 15 12 28 ) 
      NEW M5 ( 188508 21776 ) RECT ( -12 15 12 28 ) 
      NEW M7 ( 230160 144 ) ( * 5904 )
      NEW M7 ( 229136 5904 ) ( * 17808 )
      NEW M7 ( 213264 17808 ) ( * 21776 )
      NEW M6 ( 188508 21776 ) ( 213264 * )
      NEW M6 ( 213264 17808 ) ( 229136 * )
      NEW M6 ( 229136 5904 ) ( 230160 * )
      NEW M6 ( 230160 144 ) ( 230172 * )
      NEW M5 ( 230172 12 ) ( * 144 )
      NEW M5 ( 188508 21708 ) ( * 21776 )
      NEW M4 ( 188433 21708 ) ( 188508 * )
      NEW M3 ( 188793 22023 ) ( * 28665 )
      NEW M3 ( 188433 21708 ) ( * 22023 )
      NEW M2 ( 188487 28665 ) ( 188793 * )
      NEW M2 ( 188433 22023 ) ( 188793 * )
      NEW M6 ( 213264 21776 ) VIA67
      NEW M6 ( 229136 17808 ) VIA67
      NEW M6 ( 213264 17808 ) VIA67
      NEW M6 ( 230160 5904 ) VIA67
      NEW M6 ( 229136 5904 ) VIA67
      NEW M6 ( 230160 144 ) VIA67
      NEW M5 ( 188508 21776 ) VIA56
      NEW M5 ( 230172 144 ) VIA56
      NEW M4 ( 188508 21708 ) VIA45
      NEW M3 ( 188433 21708 ) VIA34
      NEW M2 ( 188793 28665 ) VIA23
      NEW M2 ( 188793 22023 ) VIA23
      NEW M2 ( 188433 22023 ) VIA23
      NEW M1 ( 188487 28665 ) VIA12 ;
END NETS
END DESIGN
