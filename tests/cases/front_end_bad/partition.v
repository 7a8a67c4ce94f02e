// hand-written: bit 0 meets a buffer, bit 1 an AND gate, bit 2 two buffers,
// bit 3 nothing
module rdo_partition (fe_data);
 input [3:0] fe_data;
 wire a, b, c, d;
 sg13g2_buf_1 input1 (.A(fe_data[0]),
    .X(a));
 sg13g2_and2_1 _2_ (.A(fe_data[1]),
    .B(a),
    .X(b));
 sg13g2_buf_1 input3 (.A(fe_data[2]),
    .X(c));
 sg13g2_dlygate4sd1_1 hold4 (.A(fe_data[2]),
    .X(d));
endmodule
