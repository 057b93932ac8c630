# ============================================================================
# utilization_square.def  Square, nearly empty core for the utilization check
# ============================================================================
#
# One macro and two inverters on a 97.2 x 99.9 um core, so the outline is
# taller than wide and the utilization is near 15%. Only the first and last
# rows are given, since the core is the box around the rows.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN msp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 101520 104220 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 2160 101790 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_cs0 fakeram_256x128 + FIXED ( 2160 2160 ) FS ;
- u_inv0 INVx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
- u_inv1 INVx1_ASAP7_75t_R + PLACED ( 40000 2430 ) FS ;
END COMPONENTS
END DESIGN
