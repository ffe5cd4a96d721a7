// Port trace of the unit

`timescale 1ns / 1ps

module cbu_port_trace (
  input logic clk_core,
  input logic hclk,
  input logic rst_core_n,
  input logic hresetn,
  input logic scan_en,
  input logic test_mode,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out,
  input logic dev0_arvalid,
  input logic dev0_arready,
  input logic [47:0] dev0_araddr,
  input logic [5:0] dev0_arid,
  input logic [7:0] dev0_arlen,
  input logic [2:0] dev0_arsize,
  input logic [1:0] dev0_arburst,
  input logic dev0_arlock,
  input logic [3:0] dev0_arcache,
  input logic [2:0] dev0_arprot,
  input logic [3:0] dev0_arqos,
  input logic [175:0] dev0_aruser,
  input logic dev0_awvalid,
  input logic dev0_awready,
  input logic [47:0] dev0_awaddr,
  input logic [5:0] dev0_awid,
  input logic [7:0] dev0_awlen,
  input logic [2:0] dev0_awsize,
  input logic [1:0] dev0_awburst,
  input logic dev0_awlock,
  input logic [3:0] dev0_awcache,
  input logic [2:0] dev0_awprot,
  input logic [3:0] dev0_awqos,
  input logic [175:0] dev0_awuser,
  input logic dev1_arvalid,
  input logic dev1_arready,
  input logic [47:0] dev1_araddr,
  input logic [5:0] dev1_arid,
  input logic [7:0] dev1_arlen,
  input logic [2:0] dev1_arsize,
  input logic [1:0] dev1_arburst,
  input logic dev1_arlock,
  input logic [3:0] dev1_arcache,
  input logic [2:0] dev1_arprot,
  input logic [3:0] dev1_arqos,
  input logic [175:0] dev1_aruser,
  input logic dev1_awvalid,
  input logic dev1_awready,
  input logic [47:0] dev1_awaddr,
  input logic [5:0] dev1_awid,
  input logic [7:0] dev1_awlen,
  input logic [2:0] dev1_awsize,
  input logic [1:0] dev1_awburst,
  input logic dev1_awlock,
  input logic [3:0] dev1_awcache,
  input logic [2:0] dev1_awprot,
  input logic [3:0] dev1_awqos,
  input logic [175:0] dev1_awuser,
  input logic dev2_arvalid,
  input logic dev2_arready,
  input logic [47:0] dev2_araddr,
  input logic [5:0] dev2_arid,
  input logic [7:0] dev2_arlen,
  input logic [2:0] dev2_arsize,
  input logic [1:0] dev2_arburst,
  input logic dev2_arlock,
  input logic [3:0] dev2_arcache,
  input logic [2:0] dev2_arprot,
  input logic [3:0] dev2_arqos,
  input logic [175:0] dev2_aruser,
  input logic dev2_awvalid,
  input logic dev2_awready,
  input logic [47:0] dev2_awaddr,
  input logic [5:0] dev2_awid,
  input logic [7:0] dev2_awlen,
  input logic [2:0] dev2_awsize,
  input logic [1:0] dev2_awburst,
  input logic dev2_awlock,
  input logic [3:0] dev2_awcache,
  input logic [2:0] dev2_awprot,
  input logic [3:0] dev2_awqos,
  input logic [175:0] dev2_awuser,
  input logic dev3_arvalid,
  input logic dev3_arready,
  input logic [47:0] dev3_araddr,
  input logic [5:0] dev3_arid,
  input logic [7:0] dev3_arlen,
  input logic [2:0] dev3_arsize,
  input logic [1:0] dev3_arburst,
  input logic dev3_arlock,
  input logic [3:0] dev3_arcache,
  input logic [2:0] dev3_arprot,
  input logic [3:0] dev3_arqos,
  input logic [175:0] dev3_aruser,
  input logic dev3_awvalid,
  input logic dev3_awready,
  input logic [47:0] dev3_awaddr,
  input logic [5:0] dev3_awid,
  input logic [7:0] dev3_awlen,
  input logic [2:0] dev3_awsize,
  input logic [1:0] dev3_awburst,
  input logic dev3_awlock,
  input logic [3:0] dev3_awcache,
  input logic [2:0] dev3_awprot,
  input logic [3:0] dev3_awqos,
  input logic [175:0] dev3_awuser,
  input logic mem0_arvalid,
  input logic mem0_arready,
  input logic [47:0] mem0_araddr,
  input logic [5:0] mem0_arid,
  input logic [7:0] mem0_arlen,
  input logic [2:0] mem0_arsize,
  input logic [1:0] mem0_arburst,
  input logic mem0_arlock,
  input logic [3:0] mem0_arcache,
  input logic [2:0] mem0_arprot,
  input logic [3:0] mem0_arqos,
  input logic [3:0] mem0_arverdict,
  input logic mem0_awvalid,
  input logic mem0_awready,
  input logic [47:0] mem0_awaddr,
  input logic [5:0] mem0_awid,
  input logic [7:0] mem0_awlen,
  input logic [2:0] mem0_awsize,
  input logic [1:0] mem0_awburst,
  input logic mem0_awlock,
  input logic [3:0] mem0_awcache,
  input logic [2:0] mem0_awprot,
  input logic [3:0] mem0_awqos,
  input logic [3:0] mem0_awverdict,
  input logic mem1_arvalid,
  input logic mem1_arready,
  input logic [47:0] mem1_araddr,
  input logic [5:0] mem1_arid,
  input logic [7:0] mem1_arlen,
  input logic [2:0] mem1_arsize,
  input logic [1:0] mem1_arburst,
  input logic mem1_arlock,
  input logic [3:0] mem1_arcache,
  input logic [2:0] mem1_arprot,
  input logic [3:0] mem1_arqos,
  input logic [3:0] mem1_arverdict,
  input logic mem1_awvalid,
  input logic mem1_awready,
  input logic [47:0] mem1_awaddr,
  input logic [5:0] mem1_awid,
  input logic [7:0] mem1_awlen,
  input logic [2:0] mem1_awsize,
  input logic [1:0] mem1_awburst,
  input logic mem1_awlock,
  input logic [3:0] mem1_awcache,
  input logic [2:0] mem1_awprot,
  input logic [3:0] mem1_awqos,
  input logic [3:0] mem1_awverdict,
  input logic mem2_arvalid,
  input logic mem2_arready,
  input logic [47:0] mem2_araddr,
  input logic [5:0] mem2_arid,
  input logic [7:0] mem2_arlen,
  input logic [2:0] mem2_arsize,
  input logic [1:0] mem2_arburst,
  input logic mem2_arlock,
  input logic [3:0] mem2_arcache,
  input logic [2:0] mem2_arprot,
  input logic [3:0] mem2_arqos,
  input logic [3:0] mem2_arverdict,
  input logic mem2_awvalid,
  input logic mem2_awready,
  input logic [47:0] mem2_awaddr,
  input logic [5:0] mem2_awid,
  input logic [7:0] mem2_awlen,
  input logic [2:0] mem2_awsize,
  input logic [1:0] mem2_awburst,
  input logic mem2_awlock,
  input logic [3:0] mem2_awcache,
  input logic [2:0] mem2_awprot,
  input logic [3:0] mem2_awqos,
  input logic [3:0] mem2_awverdict,
  input logic mem3_arvalid,
  input logic mem3_arready,
  input logic [47:0] mem3_araddr,
  input logic [5:0] mem3_arid,
  input logic [7:0] mem3_arlen,
  input logic [2:0] mem3_arsize,
  input logic [1:0] mem3_arburst,
  input logic mem3_arlock,
  input logic [3:0] mem3_arcache,
  input logic [2:0] mem3_arprot,
  input logic [3:0] mem3_arqos,
  input logic [3:0] mem3_arverdict,
  input logic mem3_awvalid,
  input logic mem3_awready,
  input logic [47:0] mem3_awaddr,
  input logic [5:0] mem3_awid,
  input logic [7:0] mem3_awlen,
  input logic [2:0] mem3_awsize,
  input logic [1:0] mem3_awburst,
  input logic mem3_awlock,
  input logic [3:0] mem3_awcache,
  input logic [2:0] mem3_awprot,
  input logic [3:0] mem3_awqos,
  input logic [3:0] mem3_awverdict,
  input logic memfill_arvalid,
  input logic memfill_arready,
  input logic [47:0] memfill_araddr,
  input logic memfill_arid,
  input logic memfill_rvalid,
  input logic memfill_rready,
  input logic [127:0] memfill_rdata,
  input logic memfill_rid,
  input logic [1:0] memfill_rresp,
  input logic memcpl0_valid,
  input logic [1:0] memcpl0_port,
  input logic memcpl0_write,
  input logic [5:0] memcpl0_id,
  input logic memcpl1_valid,
  input logic [1:0] memcpl1_port,
  input logic memcpl1_write,
  input logic [5:0] memcpl1_id,
  input logic memtag_valid,
  input logic memtag_ready,
  input logic [47:10] memtag_addr,
  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  input logic ahb_hreadyout,
  input logic [31:0] ahb_hrdata,
  input logic ahb_hresp,
  input logic ahb_irq
);

  int file;
  longint cycle;
  string path;

  // Name the columns, outputs first
  initial begin
    cycle = 0;
    file = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $error("port trace: cannot open %s", path);
    end
    if (file != 0) begin
      $fwrite(file, "# columns cycle time_ps\n");
      $fwrite(file, "# output scan_out 16\n");
      $fwrite(file, "# output dev0_arready 1\n");
      $fwrite(file, "# output dev0_awready 1\n");
      $fwrite(file, "# output dev1_arready 1\n");
      $fwrite(file, "# output dev1_awready 1\n");
      $fwrite(file, "# output dev2_arready 1\n");
      $fwrite(file, "# output dev2_awready 1\n");
      $fwrite(file, "# output dev3_arready 1\n");
      $fwrite(file, "# output dev3_awready 1\n");
      $fwrite(file, "# output mem0_arvalid 1 mem0_araddr 48 mem0_arid 6 mem0_arlen 8 mem0_arsize 3 mem0_arburst 2\n");
      $fwrite(file, "# output mem0_arlock 1 mem0_arcache 4 mem0_arprot 3 mem0_arqos 4 mem0_arverdict 4\n");
      $fwrite(file, "# output mem0_awvalid 1 mem0_awaddr 48 mem0_awid 6 mem0_awlen 8 mem0_awsize 3 mem0_awburst 2\n");
      $fwrite(file, "# output mem0_awlock 1 mem0_awcache 4 mem0_awprot 3 mem0_awqos 4 mem0_awverdict 4\n");
      $fwrite(file, "# output mem1_arvalid 1 mem1_araddr 48 mem1_arid 6 mem1_arlen 8 mem1_arsize 3 mem1_arburst 2\n");
      $fwrite(file, "# output mem1_arlock 1 mem1_arcache 4 mem1_arprot 3 mem1_arqos 4 mem1_arverdict 4\n");
      $fwrite(file, "# output mem1_awvalid 1 mem1_awaddr 48 mem1_awid 6 mem1_awlen 8 mem1_awsize 3 mem1_awburst 2\n");
      $fwrite(file, "# output mem1_awlock 1 mem1_awcache 4 mem1_awprot 3 mem1_awqos 4 mem1_awverdict 4\n");
      $fwrite(file, "# output mem2_arvalid 1 mem2_araddr 48 mem2_arid 6 mem2_arlen 8 mem2_arsize 3 mem2_arburst 2\n");
      $fwrite(file, "# output mem2_arlock 1 mem2_arcache 4 mem2_arprot 3 mem2_arqos 4 mem2_arverdict 4\n");
      $fwrite(file, "# output mem2_awvalid 1 mem2_awaddr 48 mem2_awid 6 mem2_awlen 8 mem2_awsize 3 mem2_awburst 2\n");
      $fwrite(file, "# output mem2_awlock 1 mem2_awcache 4 mem2_awprot 3 mem2_awqos 4 mem2_awverdict 4\n");
      $fwrite(file, "# output mem3_arvalid 1 mem3_araddr 48 mem3_arid 6 mem3_arlen 8 mem3_arsize 3 mem3_arburst 2\n");
      $fwrite(file, "# output mem3_arlock 1 mem3_arcache 4 mem3_arprot 3 mem3_arqos 4 mem3_arverdict 4\n");
      $fwrite(file, "# output mem3_awvalid 1 mem3_awaddr 48 mem3_awid 6 mem3_awlen 8 mem3_awsize 3 mem3_awburst 2\n");
      $fwrite(file, "# output mem3_awlock 1 mem3_awcache 4 mem3_awprot 3 mem3_awqos 4 mem3_awverdict 4\n");
      $fwrite(file, "# output memfill_arvalid 1 memfill_araddr 48 memfill_arid 1 memfill_rready 1\n");
      $fwrite(file, "# output memtag_ready 1\n");
      $fwrite(file, "# output ahb_hreadyout 1 ahb_hrdata 32 ahb_hresp 1 ahb_irq 1\n");
      $fwrite(file, "# input hclk 1\n");
      $fwrite(file, "# input rst_core_n 1\n");
      $fwrite(file, "# input hresetn 1\n");
      $fwrite(file, "# input scan_en 1\n");
      $fwrite(file, "# input test_mode 1\n");
      $fwrite(file, "# input scan_in 16\n");
      $fwrite(file, "# input dev0_arvalid 1 dev0_araddr 48 dev0_arid 6 dev0_arlen 8 dev0_arsize 3 dev0_arburst 2\n");
      $fwrite(file, "# input dev0_arlock 1 dev0_arcache 4 dev0_arprot 3 dev0_arqos 4 dev0_aruser 176\n");
      $fwrite(file, "# input dev0_awvalid 1 dev0_awaddr 48 dev0_awid 6 dev0_awlen 8 dev0_awsize 3 dev0_awburst 2\n");
      $fwrite(file, "# input dev0_awlock 1 dev0_awcache 4 dev0_awprot 3 dev0_awqos 4 dev0_awuser 176\n");
      $fwrite(file, "# input dev1_arvalid 1 dev1_araddr 48 dev1_arid 6 dev1_arlen 8 dev1_arsize 3 dev1_arburst 2\n");
      $fwrite(file, "# input dev1_arlock 1 dev1_arcache 4 dev1_arprot 3 dev1_arqos 4 dev1_aruser 176\n");
      $fwrite(file, "# input dev1_awvalid 1 dev1_awaddr 48 dev1_awid 6 dev1_awlen 8 dev1_awsize 3 dev1_awburst 2\n");
      $fwrite(file, "# input dev1_awlock 1 dev1_awcache 4 dev1_awprot 3 dev1_awqos 4 dev1_awuser 176\n");
      $fwrite(file, "# input dev2_arvalid 1 dev2_araddr 48 dev2_arid 6 dev2_arlen 8 dev2_arsize 3 dev2_arburst 2\n");
      $fwrite(file, "# input dev2_arlock 1 dev2_arcache 4 dev2_arprot 3 dev2_arqos 4 dev2_aruser 176\n");
      $fwrite(file, "# input dev2_awvalid 1 dev2_awaddr 48 dev2_awid 6 dev2_awlen 8 dev2_awsize 3 dev2_awburst 2\n");
      $fwrite(file, "# input dev2_awlock 1 dev2_awcache 4 dev2_awprot 3 dev2_awqos 4 dev2_awuser 176\n");
      $fwrite(file, "# input dev3_arvalid 1 dev3_araddr 48 dev3_arid 6 dev3_arlen 8 dev3_arsize 3 dev3_arburst 2\n");
      $fwrite(file, "# input dev3_arlock 1 dev3_arcache 4 dev3_arprot 3 dev3_arqos 4 dev3_aruser 176\n");
      $fwrite(file, "# input dev3_awvalid 1 dev3_awaddr 48 dev3_awid 6 dev3_awlen 8 dev3_awsize 3 dev3_awburst 2\n");
      $fwrite(file, "# input dev3_awlock 1 dev3_awcache 4 dev3_awprot 3 dev3_awqos 4 dev3_awuser 176\n");
      $fwrite(file, "# input mem0_arready 1\n");
      $fwrite(file, "# input mem0_awready 1\n");
      $fwrite(file, "# input mem1_arready 1\n");
      $fwrite(file, "# input mem1_awready 1\n");
      $fwrite(file, "# input mem2_arready 1\n");
      $fwrite(file, "# input mem2_awready 1\n");
      $fwrite(file, "# input mem3_arready 1\n");
      $fwrite(file, "# input mem3_awready 1\n");
      $fwrite(file, "# input memfill_arready 1 memfill_rvalid 1 memfill_rdata 128 memfill_rid 1 memfill_rresp 2\n");
      $fwrite(file, "# input memcpl0_valid 1 memcpl0_port 2 memcpl0_write 1 memcpl0_id 6\n");
      $fwrite(file, "# input memcpl1_valid 1 memcpl1_port 2 memcpl1_write 1 memcpl1_id 6\n");
      $fwrite(file, "# input memtag_valid 1 memtag_addr 38\n");
      $fwrite(file, "# input ahb_hsel 1 ahb_haddr 12 ahb_htrans 2 ahb_hwrite 1 ahb_hsize 3 ahb_hwdata 32\n");
      $fwrite(file, "# input ahb_hready 1\n");
    end
  end

  // Sample every port at each rising edge of clk_core, before the edge takes effect
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (file != 0) begin
      $fwrite(file, "%0d %0d", cycle, longint'($realtime * 1000.0 + 0.5));
      $fwrite(file, " %h", scan_out);
      $fwrite(file, " %h", dev0_arready);
      $fwrite(file, " %h", dev0_awready);
      $fwrite(file, " %h", dev1_arready);
      $fwrite(file, " %h", dev1_awready);
      $fwrite(file, " %h", dev2_arready);
      $fwrite(file, " %h", dev2_awready);
      $fwrite(file, " %h", dev3_arready);
      $fwrite(file, " %h", dev3_awready);
      $fwrite(file, " %h %h %h %h %h %h", mem0_arvalid, mem0_araddr, mem0_arid, mem0_arlen, mem0_arsize, mem0_arburst);
      $fwrite(file, " %h %h %h %h %h", mem0_arlock, mem0_arcache, mem0_arprot, mem0_arqos, mem0_arverdict);
      $fwrite(file, " %h %h %h %h %h %h", mem0_awvalid, mem0_awaddr, mem0_awid, mem0_awlen, mem0_awsize, mem0_awburst);
      $fwrite(file, " %h %h %h %h %h", mem0_awlock, mem0_awcache, mem0_awprot, mem0_awqos, mem0_awverdict);
      $fwrite(file, " %h %h %h %h %h %h", mem1_arvalid, mem1_araddr, mem1_arid, mem1_arlen, mem1_arsize, mem1_arburst);
      $fwrite(file, " %h %h %h %h %h", mem1_arlock, mem1_arcache, mem1_arprot, mem1_arqos, mem1_arverdict);
      $fwrite(file, " %h %h %h %h %h %h", mem1_awvalid, mem1_awaddr, mem1_awid, mem1_awlen, mem1_awsize, mem1_awburst);
      $fwrite(file, " %h %h %h %h %h", mem1_awlock, mem1_awcache, mem1_awprot, mem1_awqos, mem1_awverdict);
      $fwrite(file, " %h %h %h %h %h %h", mem2_arvalid, mem2_araddr, mem2_arid, mem2_arlen, mem2_arsize, mem2_arburst);
      $fwrite(file, " %h %h %h %h %h", mem2_arlock, mem2_arcache, mem2_arprot, mem2_arqos, mem2_arverdict);
      $fwrite(file, " %h %h %h %h %h %h", mem2_awvalid, mem2_awaddr, mem2_awid, mem2_awlen, mem2_awsize, mem2_awburst);
      $fwrite(file, " %h %h %h %h %h", mem2_awlock, mem2_awcache, mem2_awprot, mem2_awqos, mem2_awverdict);
      $fwrite(file, " %h %h %h %h %h %h", mem3_arvalid, mem3_araddr, mem3_arid, mem3_arlen, mem3_arsize, mem3_arburst);
      $fwrite(file, " %h %h %h %h %h", mem3_arlock, mem3_arcache, mem3_arprot, mem3_arqos, mem3_arverdict);
      $fwrite(file, " %h %h %h %h %h %h", mem3_awvalid, mem3_awaddr, mem3_awid, mem3_awlen, mem3_awsize, mem3_awburst);
      $fwrite(file, " %h %h %h %h %h", mem3_awlock, mem3_awcache, mem3_awprot, mem3_awqos, mem3_awverdict);
      $fwrite(file, " %h %h %h %h", memfill_arvalid, memfill_araddr, memfill_arid, memfill_rready);
      $fwrite(file, " %h", memtag_ready);
      $fwrite(file, " %h %h %h %h", ahb_hreadyout, ahb_hrdata, ahb_hresp, ahb_irq);
      $fwrite(file, " |");
      $fwrite(file, " %h", hclk);
      $fwrite(file, " %h", rst_core_n);
      $fwrite(file, " %h", hresetn);
      $fwrite(file, " %h", scan_en);
      $fwrite(file, " %h", test_mode);
      $fwrite(file, " %h", scan_in);
      $fwrite(file, " %h %h %h %h %h %h", dev0_arvalid, dev0_araddr, dev0_arid, dev0_arlen, dev0_arsize, dev0_arburst);
      $fwrite(file, " %h %h %h %h %h", dev0_arlock, dev0_arcache, dev0_arprot, dev0_arqos, dev0_aruser);
      $fwrite(file, " %h %h %h %h %h %h", dev0_awvalid, dev0_awaddr, dev0_awid, dev0_awlen, dev0_awsize, dev0_awburst);
      $fwrite(file, " %h %h %h %h %h", dev0_awlock, dev0_awcache, dev0_awprot, dev0_awqos, dev0_awuser);
      $fwrite(file, " %h %h %h %h %h %h", dev1_arvalid, dev1_araddr, dev1_arid, dev1_arlen, dev1_arsize, dev1_arburst);
      $fwrite(file, " %h %h %h %h %h", dev1_arlock, dev1_arcache, dev1_arprot, dev1_arqos, dev1_aruser);
      $fwrite(file, " %h %h %h %h %h %h", dev1_awvalid, dev1_awaddr, dev1_awid, dev1_awlen, dev1_awsize, dev1_awburst);
      $fwrite(file, " %h %h %h %h %h", dev1_awlock, dev1_awcache, dev1_awprot, dev1_awqos, dev1_awuser);
      $fwrite(file, " %h %h %h %h %h %h", dev2_arvalid, dev2_araddr, dev2_arid, dev2_arlen, dev2_arsize, dev2_arburst);
      $fwrite(file, " %h %h %h %h %h", dev2_arlock, dev2_arcache, dev2_arprot, dev2_arqos, dev2_aruser);
      $fwrite(file, " %h %h %h %h %h %h", dev2_awvalid, dev2_awaddr, dev2_awid, dev2_awlen, dev2_awsize, dev2_awburst);
      $fwrite(file, " %h %h %h %h %h", dev2_awlock, dev2_awcache, dev2_awprot, dev2_awqos, dev2_awuser);
      $fwrite(file, " %h %h %h %h %h %h", dev3_arvalid, dev3_araddr, dev3_arid, dev3_arlen, dev3_arsize, dev3_arburst);
      $fwrite(file, " %h %h %h %h %h", dev3_arlock, dev3_arcache, dev3_arprot, dev3_arqos, dev3_aruser);
      $fwrite(file, " %h %h %h %h %h %h", dev3_awvalid, dev3_awaddr, dev3_awid, dev3_awlen, dev3_awsize, dev3_awburst);
      $fwrite(file, " %h %h %h %h %h", dev3_awlock, dev3_awcache, dev3_awprot, dev3_awqos, dev3_awuser);
      $fwrite(file, " %h", mem0_arready);
      $fwrite(file, " %h", mem0_awready);
      $fwrite(file, " %h", mem1_arready);
      $fwrite(file, " %h", mem1_awready);
      $fwrite(file, " %h", mem2_arready);
      $fwrite(file, " %h", mem2_awready);
      $fwrite(file, " %h", mem3_arready);
      $fwrite(file, " %h", mem3_awready);
      $fwrite(file, " %h %h %h %h %h", memfill_arready, memfill_rvalid, memfill_rdata, memfill_rid, memfill_rresp);
      $fwrite(file, " %h %h %h %h", memcpl0_valid, memcpl0_port, memcpl0_write, memcpl0_id);
      $fwrite(file, " %h %h %h %h", memcpl1_valid, memcpl1_port, memcpl1_write, memcpl1_id);
      $fwrite(file, " %h %h", memtag_valid, memtag_addr);
      $fwrite(file, " %h %h %h %h %h %h", ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata);
      $fwrite(file, " %h", ahb_hready);
      $fwrite(file, "\n");
    end
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule

bind dorsten_cbu cbu_port_trace u_port_trace (.*);
