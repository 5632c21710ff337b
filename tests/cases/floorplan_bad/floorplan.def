VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doppler_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104328 104328 ) ;
ROW row_0 asap7sc7p5t 2160 10260 N DO 1852 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 2160 45900 FS DO 1852 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 2160 46170 N DO 1852 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 2160 46440 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_capture/u_block_a_0/u_macro fakeregfile_128x64 + FIXED ( 4320 2160 ) FN ;
- u_capture/u_block_a_1/u_macro fakeregfile_128x64 + FIXED ( 22680 2160 ) N ;
- u_capture/u_block_b_0/u_macro fakeregfile_128x64 + FIXED ( 33480 2160 ) S ;
- u_capture/u_block_b_1/u_macro fakeregfile_128x64 + FIXED ( 51840 2160 ) N ;
- u_fft/u_bank_0/u_macro fakeregfile_128x64 + FIXED ( 62640 12160 ) FN ;
- u_fft/u_bank_1/u_macro fakeregfile_128x64 + FIXED ( 81000 2160 ) N ;
- u_fft/u_twiddle/u_macro fakeram7_256x32 + FIXED ( 91800 2160 ) N ;
- u_fft/u_bank_2/u_macro fakeregfile_128x64 + FIXED ( 60000 60000 ) FN ;
- u_fft/u_bank_3/u_macro fakeregfile_128x64 + FIXED ( 75000 60000 ) N ;
END COMPONENTS
PINS 7 ;
- clk_samp + NET clk_samp + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 0 52164 ) N ;
- in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 52164 104328 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 104328 52164 ) N ;
- reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 20000 0 ) N ;
- laser_strobe + NET laser_strobe + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 20000 104328 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 8000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 19000 0 ) N ;
END PINS
NETS 7 ;
- clk_samp ( PIN clk_samp ) + USE SIGNAL ;
- in_data[0] ( PIN in_data[0] ) + USE SIGNAL ;
- out_valid ( PIN out_valid ) + USE SIGNAL ;
- reg_ack ( PIN reg_ack ) + USE SIGNAL ;
- laser_strobe ( PIN laser_strobe ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
