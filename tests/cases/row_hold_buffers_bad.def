VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar_row ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 1080 ) N ;
    - u_reg.q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
