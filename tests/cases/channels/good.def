# Top with eight partitions 11.928 um apart and cells only in the band above them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN burst_correlator ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 794610 170100 ) ;

ROW ROW_0 asap7sc7p5t 2160 149040 N DO 14635 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 149310 FS DO 14635 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 149580 N DO 14635 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 149850 FS DO 14635 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
    - u_port0 port_correlator + FIXED ( 2160 8640 ) N ;
    - u_port1 port_correlator + FIXED ( 102432 8640 ) N ;
    - u_port2 port_correlator + FIXED ( 202704 8640 ) N ;
    - u_port3 port_correlator + FIXED ( 302976 8640 ) N ;
    - u_port4 port_correlator + FIXED ( 403248 8640 ) N ;
    - u_port5 port_correlator + FIXED ( 503520 8640 ) N ;
    - u_port6 port_correlator + FIXED ( 603792 8640 ) N ;
    - u_port7 port_correlator + FIXED ( 704064 8640 ) N ;
    - u_band_buffer BUFx2_ASAP7_75t_R + PLACED ( 95040 149040 ) N ;
    - u_band_register DFFHQNx1_ASAP7_75t_R + PLACED ( 96012 149310 ) FS ;
    - u_band_tap TAPCELL_ASAP7_75t_R + PLACED ( 2160 149040 ) N ;
END COMPONENTS

END DESIGN
