// A netlist whose net takes the name of the cell that drives it, as the core
// reset tree's nets did in a layout of release 1.1: the net-and-cell name
// check must refuse it.
module clash (a, y);
 input a;
 output y;

 wire reset_tree_root;
 wire \u_core.n1 ;

 sky130_fd_sc_hd__buf_16 reset_tree_root (.A(a),
    .X(reset_tree_root));
 sky130_fd_sc_hd__inv_2 \u_core.inv  (.A(reset_tree_root),
    .Y(\u_core.n1 ));
 sky130_fd_sc_hd__inv_2 _1_ (.A(\u_core.n1 ),
    .Y(y));
endmodule
