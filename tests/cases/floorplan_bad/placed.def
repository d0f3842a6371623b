# ===========================================================================
# placed.def  Bad floorplan case for the floorplan check
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stromac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2923760 2088080 ) ;
ROW ROW_0 unithd 10120 35360 FS DO 6312 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 2075360 N DO 6312 BY 1 STEP 460 0 ;
COMPONENTS 7 ;
    - u_buffer_manager.u_sram_s0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 67620 1394980 ) N ;
    - u_buffer_manager.u_sram_s2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 67620 35360 ) E ;
    - u_buffer_manager.u_sram_s0.read_capture\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 1000640 ) N ;
    - u_hazard_table.gen_entry\[0\].row_key\[0\]$_DFF_P_ sky130_fd_sc_hd__dfxtp_1 + PLACED ( 1200000 1000640 ) N ;
    - _000001_ sky130_fd_sc_hd__inv_1 + PLACED ( 63020 400480 ) N ;
    - u_hazard_table.gen_entry\[0\].row_key\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1600000 1000640 ) N ;
    - u_hazard_table.gen_entry\[1\].row_key\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1190000 1011520 ) N ;
END COMPONENTS
PINS 3 ;
    - host_tdata[0] + NET host_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 2923360 1000000 ) N ;
    - drd_tdata[0] + NET drd_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 1000000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -400 ) ( 140 400 )
        + PLACED ( 100000 400 ) N ;
END PINS
END DESIGN
