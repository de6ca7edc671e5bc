VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rhone_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 45000 ) ;
PINS 8 ;
    - smp_in_valid + NET smp_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -36 ) ( 84 36 )
        + PLACED ( 84 10000 ) N ;
    - smp_out_valid + NET smp_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -84 -36 ) ( 84 36 )
        + PLACED ( 99916 10000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -84 ) ( 36 84 )
        + PLACED ( 20054 84 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -84 ) ( 36 84 )
        + PLACED ( 30000 84 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -84 ) ( 36 84 )
        + PLACED ( 40000 44916 ) N ;
    - cmd_ready + NET cmd_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -84 ) ( 36 84 )
        + PLACED ( 65000 44916 ) N ;
    - meas_valid + NET meas_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -84 ) ( 36 84 )
        + PLACED ( 60000 44916 ) N ;
    - meas_ready + NET meas_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -84 ) ( 36 84 )
        + PLACED ( 70000 49916 ) N ;
END PINS
END DESIGN
