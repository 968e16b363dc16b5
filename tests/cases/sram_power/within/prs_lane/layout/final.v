module prs_lane (clk);
 input clk;

 fakeregfile_64x64 \gen_header[0].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_64x64 \gen_header[1].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_64x64 \gen_header[2].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_64x64 \gen_header[3].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_64x64 \gen_header[4].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_64x64 \gen_header[5].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_64x64 \gen_header[6].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_64x64 \gen_header[7].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeram_256x64 \gen_tree[0].u_level.u_macro  (.clk(clk));
 fakeram_256x64 \gen_tree[1].u_level.u_macro  (.clk(clk));
 fakeram_256x64 \gen_tree[2].u_level.u_macro  (.clk(clk));
 fakeram_256x64 \gen_tree[3].u_level.u_macro  (.clk(clk));
 fakeregfile_64x64 \gen_vector[0].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_64x64 \gen_vector[1].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_64x64 \gen_vector[2].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_64x64 \gen_vector[3].u_bank.u_macro  (.rclk(clk), .wclk(clk));
 fakeregfile_32x46 \u_context_ram.u_macro  (.rclk(clk), .wclk(clk));
 fakeram_256x128 \u_field_table.u_macro  (.clk(clk));
 SDFHx1_ASAP7_75t_R \u_fetch.s3_count[0]$_DFF_P_  (.CLK(clk));
endmodule
