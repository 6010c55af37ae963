# A floorplan that breaks the floorplan targets on purpose: the SRAMs stand in the middle of the
# core, all in R0 and over the rows, one pin is on M4 on the wrong edge, and nothing is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN alfreton_cte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 50040 N DO 3660 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 98550 N DO 3660 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_data_ram0 fakeregfile_128x64 + FIXED ( 10000 40000 ) N ;
- u_data_ram1 fakeregfile_128x64 + FIXED ( 18360 40000 ) N ;
- u_data_ram2 fakeregfile_128x64 + FIXED ( 40000 40000 ) N ;
- u_data_ram3 fakeregfile_128x64 + FIXED ( 48360 40000 ) N ;
- u_line_tag_ram fakeregfile_128x64 + FIXED ( 80000 40000 ) N ;
- u_tracker_ram fakeregfile_128x64 + FIXED ( 88360 40000 ) FN ;
- u_data_ram4 fakeregfile_128x64 + FIXED ( 120000 40000 ) N ;
- u_data_ram5 fakeregfile_128x64 + FIXED ( 128360 40000 ) FN ;
- u_data_ram6 fakeregfile_128x64 + FIXED ( 160000 40000 ) N ;
- u_data_ram7 fakeregfile_128x64 + FIXED ( 168360 40000 ) FN ;
END COMPONENTS
PINS 1 ;
- m2s_valid + NET m2s_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -50 ) ( 12 50 )
    + FIXED ( 5000 99950 ) N ;
END PINS
NETS 1 ;
- m2s_valid ( PIN m2s_valid ) ;
END NETS
END DESIGN
