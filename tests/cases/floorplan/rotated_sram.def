# Macro row of a placed vdec with one backward luma bank turned by 180 degrees, which the floorplan check must refuse.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 408294 85050 ) ;
ROW ROW_0_1_2 asap7sc7p5t 11610 2160 N DO 108 BY 1 STEP 54 0 ;
ROW ROW_127_1 asap7sc7p5t 2160 36450 FS DO 3425 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 7481 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 2160 82620 N DO 7481 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - g_window\[0\].u_window.g_chroma_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - g_window\[0\].u_window.g_chroma_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 18522 2160 ) N ;
    - g_window\[0\].u_window.g_chroma_bank\[2\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 26892 2160 ) FN ;
    - g_window\[0\].u_window.g_chroma_bank\[3\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 43254 2160 ) N ;
    - g_window\[0\].u_window.g_luma_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 51624 2160 ) FN ;
    - g_window\[0\].u_window.g_luma_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 67986 2160 ) N ;
    - g_window\[0\].u_window.g_luma_bank\[2\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 76356 2160 ) FN ;
    - g_window\[0\].u_window.g_luma_bank\[3\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 92718 2160 ) N ;
    - g_window\[0\].u_window.g_luma_bank\[4\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 101088 2160 ) FN ;
    - g_window\[0\].u_window.g_luma_bank\[5\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 117450 2160 ) N ;
    - g_window\[0\].u_window.g_luma_bank\[6\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 125820 2160 ) FN ;
    - g_window\[0\].u_window.g_luma_bank\[7\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 142182 2160 ) N ;
    - g_window\[1\].u_window.g_chroma_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 257742 2160 ) FN ;
    - g_window\[1\].u_window.g_chroma_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 274104 2160 ) N ;
    - g_window\[1\].u_window.g_chroma_bank\[2\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 282474 2160 ) FN ;
    - g_window\[1\].u_window.g_chroma_bank\[3\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 298836 2160 ) N ;
    - g_window\[1\].u_window.g_luma_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 307206 2160 ) FN ;
    - g_window\[1\].u_window.g_luma_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 323568 2160 ) N ;
    - g_window\[1\].u_window.g_luma_bank\[2\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 331938 2160 ) FN ;
    - g_window\[1\].u_window.g_luma_bank\[3\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 348300 2160 ) N ;
    - g_window\[1\].u_window.g_luma_bank\[4\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 356670 2160 ) FN ;
    - g_window\[1\].u_window.g_luma_bank\[5\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 373032 2160 ) S ;
    - g_window\[1\].u_window.g_luma_bank\[6\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 381402 2160 ) FN ;
    - g_window\[1\].u_window.g_luma_bank\[7\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 397764 2160 ) N ;
    - u_pll.u_pll pll_dec + FIXED ( 192132 2160 ) N ;
END COMPONENTS
END DESIGN
