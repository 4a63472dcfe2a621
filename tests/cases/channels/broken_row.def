# u_port5 and u_port6 swapped, u_port6 mirrored and u_port7 raised 5.4 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN burst_correlator ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 794610 170100 ) ;

ROW ROW_0 asap7sc7p5t 2160 142560 N DO 14635 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 142830 FS DO 14635 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 143100 N DO 14635 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 143370 FS DO 14635 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
    - u_port0 port_correlator + FIXED ( 2160 2160 ) N ;
    - u_port1 port_correlator + FIXED ( 102432 2160 ) N ;
    - u_port2 port_correlator + FIXED ( 202704 2160 ) N ;
    - u_port3 port_correlator + FIXED ( 302976 2160 ) N ;
    - u_port4 port_correlator + FIXED ( 403248 2160 ) N ;
    - u_port5 port_correlator + FIXED ( 603792 2160 ) N ;
    - u_port6 port_correlator + FIXED ( 503520 2160 ) FN ;
    - u_port7 port_correlator + FIXED ( 704064 7560 ) N ;
    - u_band_buffer BUFx2_ASAP7_75t_R + PLACED ( 95040 142560 ) N ;
    - u_band_register DFFHQNx1_ASAP7_75t_R + PLACED ( 96012 142830 ) FS ;
    - u_band_tap TAPCELL_ASAP7_75t_R + PLACED ( 2160 142560 ) N ;
END COMPONENTS

END DESIGN
