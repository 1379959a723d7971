# excerpt of release 4.0's routed DEF (final stage): the header lines, the nets _014673_ (on the PLL's
# clk_out), _014674_ (on lock) and pll_ref_buffer_clock (on ref_clk) copied whole, and the PLL and the
# cells on those nets; on M1 to M5 these nets stay within the opening at the PLL's pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 411102 85590 ) ;
COMPONENTS 4 ;
    - pll_ref_buffer BUFx4f_ASAP7_75t_L + PLACED ( 202392 43740 ) N ;
    - rebuffer744 BUFx6f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 171396 42930 ) FS ;
    - u_clkrst.u_core_clock_mux.u_mux AO22x2_ASAP7_75t_L + PLACED ( 205308 43740 ) N ;
    - u_pll.u_pll pll_dec + FIXED ( 193644 2160 ) N ;
END COMPONENTS
NETS 3 ;
    - _014673_ ( u_pll.u_pll clk_out ) ( u_clkrst.u_core_clock_mux.u_mux B1 ) + USE CLOCK
      + ROUTED M4 ( 205596 43788 ) RECT ( 11 -12 37 12 ) 
      NEW M5 ( 205596 43792 ) RECT ( -12 15 12 57 ) 
      NEW M7 ( 206352 38096 ) ( * 43792 )
      NEW M6 ( 205596 43792 ) ( 206352 * )
      NEW M6 ( 206352 38096 ) ( 207660 * )
      NEW M5 ( 205596 43788 ) ( * 43792 )
      NEW M4 ( 205569 43788 ) ( 205596 * )
      NEW M3 ( 205569 43788 ) ( * 43857 )
      NEW M2 ( 205551 43857 ) ( 205569 * )
      NEW M6 ( 206352 43792 ) VIA67
      NEW M6 ( 206352 38096 ) VIA67
      NEW M5 ( 205596 43792 ) VIA56
      NEW M5 ( 207660 38096 ) VIA56
      NEW M4 ( 205596 43788 ) VIA45
      NEW M3 ( 205569 43788 ) VIA34
      NEW M2 ( 205569 43857 ) VIA23
      NEW M1 ( 205551 43857 ) VIA12 ;
    - _014674_ ( u_pll.u_pll lock ) ( rebuffer744 A ) + USE SIGNAL
      + ROUTED M5 ( 207276 42960 ) RECT ( -12 15 12 28 ) 
      NEW M5 ( 173964 43088 ) RECT ( -12 15 12 28 ) 
      NEW M3 ( 171765 42975 ) RECT ( -9 5 9 29 ) 
      NEW M7 ( 202192 42960 ) ( * 43088 )
      NEW M6 ( 173964 43088 ) ( 202192 * )
      NEW M6 ( 202192 42960 ) ( 207276 * )
      NEW M5 ( 207276 38124 ) ( * 42960 )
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
    - pll_ref_buffer_clock ( pll_ref_buffer Y ) ( u_pll.u_pll ref_clk ) + USE CLOCK
      + ROUTED M2 ( 202797 43785 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 202797 43788 ) RECT ( -9 8 9 20 ) 
      NEW M5 ( 203628 38124 ) ( * 43788 )
      NEW M4 ( 202797 43788 ) ( 203628 * )
      NEW M3 ( 202797 43785 ) ( * 43788 )
      NEW M4 ( 203628 43788 ) VIA45
      NEW M3 ( 202797 43788 ) VIA34
      NEW M2 ( 202797 43785 ) VIA23
      NEW M1 ( 202797 43785 ) VIA12 ;
END NETS
END DESIGN
