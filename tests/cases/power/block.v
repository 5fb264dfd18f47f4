module power_case (apb_psel,
    clk,
    apb_pready);
 input apb_psel;
 input clk;
 output apb_pready;

 wire clk_root;
 wire clk_bank;
 wire clk_gated;
 wire net1;
 wire net2;
 wire net3;
 wire _0001_;
 wire \u_apb.gclk ;
 wire \u_apb.next ;
 wire \u_apb.state ;
 wire \u_bank0.data[0] ;
 wire \u_bank0.data[1] ;
 wire \u_crossbar.hit ;
 wire \u_scatter.u_window.ready ;

 BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 BUFx12f_ASAP7_75t_L clkbuf_1_clk (.A(clk_root),
    .Y(clk_bank));
 ICGx2_ASAP7_75t_L \u_apb.u_access_gate.u_icg  (.ENA(\u_apb.next ),
    .GCLK(\u_apb.gclk ),
    .SE(_0001_),
    .CLK(clk_root));
 BUFx4_ASAP7_75t_L tree_relay_0 (.A(\u_apb.gclk ),
    .Y(clk_gated));
 SDFHx1_ASAP7_75t_L \u_apb.state$_DFF_P_  (.CLK(clk_gated),
    .QN(\u_apb.state ),
    .D(\u_apb.next ),
    .SE(_0001_),
    .SI(_0001_));
 INVx1_ASAP7_75t_L \u_apb._0102_  (.A(\u_scatter.u_window.ready ),
    .Y(\u_apb.next ));
 BUFx2_ASAP7_75t_L hold1 (.A(\u_apb.state ),
    .Y(net1));
 BUFx2_ASAP7_75t_L input1 (.A(apb_psel),
    .Y(net2));
 NAND2x1_ASAP7_75t_SL \u_scatter.u_window._0101_  (.A(net1),
    .B(net2),
    .Y(\u_scatter.u_window.ready ));
 BUFx2_ASAP7_75t_L output2 (.A(\u_scatter.u_window.ready ),
    .Y(apb_pready));
 fakeregfile_64x64 \u_bank0.u_macro  (.rdata_out({\u_bank0.data[1] ,
    \u_bank0.data[0] }),
    .ren_in(net2),
    .rclk(clk_bank),
    .wclk(clk_bank));
 BUFx2_ASAP7_75t_SL rebuffer3 (.A(\u_bank0.data[0] ),
    .Y(net3));
 NOR2x1_ASAP7_75t_L \u_crossbar._0201_  (.A(net3),
    .B(\u_bank0.data[1] ),
    .Y(\u_crossbar.hit ));
 TIELOx1_ASAP7_75t_L _0003_ (.L(_0001_));
 INVx2_ASAP7_75t_L spare_000_inv_0 (.A(_0001_));
endmodule
