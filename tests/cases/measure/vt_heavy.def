# ============================================================================
# vt_heavy.def         Mostly SLVT cells for the VT share check
# ============================================================================
#
# Three of the five cells are SLVT (60%). The tap and the filler must not be
# counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
- u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 5000 2160 ) N ;
- u_nand0 NAND2xp33_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
- u_inv2 INVx1_ASAP7_75t_R + PLACED ( 4000 2430 ) FS ;
- u_buf0 BUFx2_ASAP7_75t_L + PLACED ( 5000 2430 ) FS ;
- u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- u_fill0 FILLER_ASAP7_75t_L + PLACED ( 8000 2430 ) FS ;
END COMPONENTS
END DESIGN
