VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_high ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20240 5440 ) ;
ROW ROW_0 unithd 0 0 N DO 44 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 0 2720 FS DO 44 BY 1 STEP 460 0 ;
COMPONENTS 20 ;
- cell_0 sky130_fd_sc_hd__buf_1 + PLACED ( 0 0 ) N ;
- cell_1 sky130_fd_sc_hd__buf_1 + PLACED ( 1840 0 ) N ;
- cell_2 sky130_fd_sc_hd__buf_1 + PLACED ( 3680 0 ) N ;
- cell_3 sky130_fd_sc_hd__buf_1 + PLACED ( 5520 0 ) N ;
- cell_4 sky130_fd_sc_hd__buf_1 + PLACED ( 7360 0 ) N ;
- cell_5 sky130_fd_sc_hd__buf_1 + PLACED ( 9200 0 ) N ;
- cell_6 sky130_fd_sc_hd__buf_1 + PLACED ( 11040 0 ) N ;
- cell_7 sky130_fd_sc_hd__buf_1 + PLACED ( 12880 0 ) N ;
- cell_8 sky130_fd_sc_hd__buf_1 + PLACED ( 14720 0 ) N ;
- cell_9 sky130_fd_sc_hd__buf_1 + PLACED ( 16560 0 ) N ;
- cell_10 sky130_fd_sc_hd__buf_1 + PLACED ( 0 2720 ) FS ;
- cell_11 sky130_fd_sc_hd__buf_1 + PLACED ( 1840 2720 ) FS ;
- cell_12 sky130_fd_sc_hd__buf_1 + PLACED ( 3680 2720 ) FS ;
- cell_13 sky130_fd_sc_hd__buf_1 + PLACED ( 5520 2720 ) FS ;
- cell_14 sky130_fd_sc_hd__buf_1 + PLACED ( 7360 2720 ) FS ;
- cell_15 sky130_fd_sc_hd__buf_1 + PLACED ( 9200 2720 ) FS ;
- cell_16 sky130_fd_sc_hd__buf_1 + PLACED ( 11040 2720 ) FS ;
- cell_17 sky130_fd_sc_hd__buf_1 + PLACED ( 12880 2720 ) FS ;
- cell_18 sky130_fd_sc_hd__buf_1 + PLACED ( 14720 2720 ) FS ;
- cell_19 sky130_fd_sc_hd__buf_1 + PLACED ( 16560 2720 ) FS ;
END COMPONENTS
END DESIGN
