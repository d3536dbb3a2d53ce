VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN offlist_clock_buf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10880 ) ;
COMPONENTS 4 ;
    - u_root sky130_fd_sc_hd__clkbuf_8 + PLACED ( 1000 2720 ) N ;
    - u_leaf sky130_fd_sc_hd__buf_8 + PLACED ( 6000 2720 ) N ;
    - u_flop0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 10000 2720 ) N ;
    - u_flop1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 14000 2720 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
    - clk_trunk ( u_root X ) ( u_leaf A ) + USE CLOCK ;
    - clk_leaf ( u_leaf X ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE CLOCK ;
    - d ( PIN d ) ( u_flop0 D ) ( u_flop1 D ) + USE SIGNAL ;
END NETS
END DESIGN
