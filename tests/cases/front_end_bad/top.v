// hand-written: bits 1 and 2 also meet a top cell
module rdo_top (fe_data, y);
 input [3:0] fe_data;
 output y;
 sg13g2_and2_1 _1_ (.A(fe_data[2]),
    .B(fe_data[1]),
    .X(y));
 rdo_partition u_partition0 (.fe_data({fe_data[3],
    fe_data[2],
    fe_data[1],
    fe_data[0]}));
endmodule
