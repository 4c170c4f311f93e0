VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kumquat_bsel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 106164 371574 ) ;
COMPONENTS 12 ;
- panel_memory_0 fakeram7_256x256 + FIXED ( 1080 80000 ) N ;
- panel_memory_1 fakeram7_256x256 + FIXED ( 1080 80000 ) N ;
- panel_memory_2 fakeram7_256x256 + FIXED ( 1080 80000 ) N ;
- panel_memory_3 fakeram7_256x256 + FIXED ( 1080 80000 ) N ;
- correlation_memory_0 fakeram_256x128 + FIXED ( 1080 80000 ) N ;
- correlation_memory_1 fakeram_256x128 + FIXED ( 1080 80000 ) N ;
- correlation_memory_2 fakeram_256x128 + FIXED ( 1080 80000 ) N ;
- clock_buffer BUFx12f_ASAP7_75t_L + PLACED ( 1080 164160 ) N ;
- first_register SDFHx1_ASAP7_75t_L + PLACED ( 2160 164160 ) N ;
- second_register SDFHx1_ASAP7_75t_L + PLACED ( 3240 164160 ) N ;
- third_register SDFHx1_ASAP7_75t_L + PLACED ( 4320 164160 ) N ;
- sample_gate ICGx2_ASAP7_75t_L + PLACED ( 5400 164160 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 1200 163000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 5400 163000 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( clock_buffer A ) ;
- clock_leaf ( clock_buffer Y ) ( first_register CLK ) ( second_register CLK ) ( third_register CLK )
  ( panel_memory_1 clk ) ( panel_memory_2 clk ) ( panel_memory_3 clk )
  ( correlation_memory_0 clk ) ( correlation_memory_1 clk ) ( correlation_memory_2 clk ) ( sample_gate CLK ) ;
- gated_clock ( sample_gate GCLK ) ( panel_memory_0 clk ) ;
- scan_en ( PIN scan_en ) ( first_register SE ) ( second_register SE ) ( third_register SE ) ( sample_gate SE ) ;
END NETS
END DESIGN
