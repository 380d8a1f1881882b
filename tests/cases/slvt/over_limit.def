VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - u1 NAND2xp5_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u4 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u5 NOR2xp33_ASAP7_75t_SL + PLACED ( 1000 2160 ) FS ;
    - u6 INVx2_ASAP7_75t_SL + PLACED ( 2000 2160 ) FS ;
    - u7 BUFx4_ASAP7_75t_SL + PLACED ( 3000 2160 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - ram fakeram_256x64 + FIXED ( 6000 3000 ) N ;
END COMPONENTS
END DESIGN
