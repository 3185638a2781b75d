# ============================================================================
# timing_bad.def
# Small layout with an overloaded clock net
# ============================================================================

# One BUFx2 drives the clock net, to which timing_bad.spef gives 80 fF.
# The stall register's clock then comes late, and its slew is far above
# the limit.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bullfinch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;

COMPONENTS 6 ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - u_vertex_output.ready_sample SDFHx1_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
    - tie TIELOx1_ASAP7_75t_L + PLACED ( 15000 2160 ) N ;
    - stall_inverter INVx1_ASAP7_75t_L + PLACED ( 17000 2160 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 19000 2160 ) N ;
    - sink SDFHx1_ASAP7_75t_L + PLACED ( 23000 2160 ) N ;
END COMPONENTS

PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 10000 0 ) N ;
    - vtx_ready + NET vtx_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 12000 0 ) N ;
END PINS

NETS 8 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) ;
    - clock_leaf ( clock_buffer Y ) ( u_vertex_output.ready_sample CLK ) ( u_gate CLK ) ;
    - vtx_ready ( PIN vtx_ready ) ( u_vertex_output.ready_sample D ) ;
    - stall_n ( u_vertex_output.ready_sample QN ) ( stall_inverter A ) ;
    - enable ( stall_inverter Y ) ( u_gate ENA ) ;
    - low ( tie L ) ( u_vertex_output.ready_sample SE ) ( u_vertex_output.ready_sample SI ) ( u_gate SE ) ( sink D ) ( sink SE ) ( sink SI ) ;
    - gated_clock ( u_gate GCLK ) ( sink CLK ) ;
    - sink_q ( sink QN ) ;
END NETS

END DESIGN
