VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 19 ;
    - u_slice0 tdu_slice + FIXED ( 1000 50000 ) N ;
    - u_slice1 tdu_slice + FIXED ( 60000 50000 ) FN ;
    - u_slice2 tdu_slice + FIXED ( 1000 1000 ) N ;
    - u_slice3 tdu_slice + FIXED ( 60000 1000 ) FN ;
    - ring_gate ICGx1_ASAP7_75t_R + PLACED ( 45000 2000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 45000 10000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 46000 10000 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 45000 20000 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 46000 20000 ) N ;
    - f5 SDFHx1_ASAP7_75t_R + PLACED ( 47000 20000 ) N ;
    - u_ring_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 45000 30000 ) N ;
    - u_ring_sync.second_stage SDFHx1_ASAP7_75t_R + PLACED ( 46000 30000 ) N ;
    - scan_head_4 BUFx2_ASAP7_75t_R + PLACED ( 50000 500 ) N ;
    - scan_head_5 BUFx2_ASAP7_75t_R + PLACED ( 51000 500 ) N ;
    - scan_head_6 BUFx2_ASAP7_75t_R + PLACED ( 52000 500 ) N ;
    - scan_tail_4 BUFx4_ASAP7_75t_R + PLACED ( 46000 11000 ) N ;
    - scan_tail_5 BUFx4_ASAP7_75t_R + PLACED ( 47000 21000 ) N ;
    - scan_tail_6 BUFx4_ASAP7_75t_R + PLACED ( 46000 31000 ) N ;
    - scan_en_tree_0 BUFx4_ASAP7_75t_R + PLACED ( 45000 15000 ) N ;
END COMPONENTS
PINS 19 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_chain_out_4 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_chain_out_5 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_chain_out_6 + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 30 ;
    - clk ( PIN clk ) ( f1 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( ring_gate CLK ) + USE CLOCK ;
    - ring_gclk ( ring_gate GCLK ) ( f2 CLK ) ( u_ring_sync.first_stage CLK ) ( u_ring_sync.second_stage CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_en_tree_0 A ) ( ring_gate SE ) ( u_slice0 scan_en ) ( u_slice1 scan_en ) ( u_slice2 scan_en ) ( u_slice3 scan_en ) + USE SIGNAL ;
    - scan_en_branch_0 ( scan_en_tree_0 Y ) ( f1 SE ) ( f2 SE ) ( f3 SE ) ( f4 SE ) ( u_ring_sync.first_stage SE ) ( u_ring_sync.second_stage SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_slice0 scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_slice1 scan_out[0] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_slice2 scan_out[0] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
    - slice3_scan_out ( u_slice3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( scan_head_4 A ) + USE SIGNAL ;
    - scan_chain_in_4 ( scan_head_4 Y ) ( f1 SI ) + USE SIGNAL ;
    - f1_q ( f1 QN ) ( f2 SI ) + USE SIGNAL ;
    - f2_q ( f2 QN ) ( scan_tail_4 A ) + USE SIGNAL ;
    - scan_chain_out_4 ( scan_tail_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( scan_head_5 A ) + USE SIGNAL ;
    - scan_chain_in_5 ( scan_head_5 Y ) ( f3 SI ) + USE SIGNAL ;
    - f3_q ( f3 QN ) ( f4 SI ) + USE SIGNAL ;
    - f4_q ( f4 QN ) ( f5 SI ) + USE SIGNAL ;
    - f5_q ( f5 QN ) ( scan_tail_5 A ) + USE SIGNAL ;
    - scan_chain_out_5 ( scan_tail_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( scan_head_6 A ) + USE SIGNAL ;
    - scan_chain_in_6 ( scan_head_6 Y ) ( u_ring_sync.first_stage SI ) + USE SIGNAL ;
    - sync_q ( u_ring_sync.first_stage QN ) ( u_ring_sync.second_stage SI ) ( u_ring_sync.second_stage D ) + USE SIGNAL ;
    - sync_out ( u_ring_sync.second_stage QN ) ( scan_tail_6 A ) + USE SIGNAL ;
    - scan_chain_out_6 ( scan_tail_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
END NETS
END DESIGN
