VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vber ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 13 ;
    - u_a0 INVx1_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
    - u_a1 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_a2 SDFHx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_a3 INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_a4 AO21x1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_a5 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_a6 BUFx2_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_a7 OA21x2_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - u_a8 XOR2x1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - u_a9 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - u_ram fakeram7_256x32 + PLACED ( 12000 1080 ) N ;
END COMPONENTS
END DESIGN
