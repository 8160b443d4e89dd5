// A netlist with a statement that the net-and-cell name check does not
// read: the check must fail rather than pass what it skipped.
module unread (a, y);
 input a;
 output y;

 always @(posedge a) y <= 1'b0;
 sky130_fd_sc_hd__inv_2 _1_ (.A(a),
    .Y(y));
endmodule
