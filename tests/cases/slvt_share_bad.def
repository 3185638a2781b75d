# ============================================================================
# slvt_share_bad.def
# Small placement with too many SLVT cells
# ============================================================================

# Four of the ten logic cells are SLVT (40 %). Counted with the fill and
# tap cells, the share would be 14 %.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bullfinch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 28 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u1 NAND2x1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u2 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u3 SDFHx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u4 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u5 AND2x2_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - u6 BUFx2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u7 SDFHx1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - u8 ICGx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u9 XOR2x1_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 5940 0 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_L + PLACED ( 7020 0 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_L + PLACED ( 7560 0 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_L + PLACED ( 8100 0 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_L + PLACED ( 8640 0 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_L + PLACED ( 9180 0 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_L + PLACED ( 9720 0 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_L + PLACED ( 10260 0 ) N ;
    - FILLER_10 FILLER_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - FILLER_11 FILLER_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - FILLER_12 FILLER_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - FILLER_13 FILLER_ASAP7_75t_L + PLACED ( 1620 270 ) N ;
    - FILLER_14 FILLER_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - FILLER_15 FILLER_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 3780 270 ) N ;
END COMPONENTS
END DESIGN
