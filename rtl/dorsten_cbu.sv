// Dorsten-CBU top level

module dorsten_cbu
  import cbu_pkg::*;
#(
  parameter int TRACKER_DEPTH = 40
) (
  // clocks, resets and scan
  input  logic clk_core,
  input  logic hclk,
  input  logic rst_core_n,
  input  logic hresetn,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // device ports
  input  logic dev0_arvalid,
  output logic dev0_arready,
  input  logic [47:0] dev0_araddr,
  input  logic [5:0] dev0_arid,
  input  logic [7:0] dev0_arlen,
  input  logic [2:0] dev0_arsize,
  input  logic [1:0] dev0_arburst,
  input  logic dev0_arlock,
  input  logic [3:0] dev0_arcache,
  input  logic [2:0] dev0_arprot,
  input  logic [3:0] dev0_arqos,
  input  logic [175:0] dev0_aruser,
  input  logic dev0_awvalid,
  output logic dev0_awready,
  input  logic [47:0] dev0_awaddr,
  input  logic [5:0] dev0_awid,
  input  logic [7:0] dev0_awlen,
  input  logic [2:0] dev0_awsize,
  input  logic [1:0] dev0_awburst,
  input  logic dev0_awlock,
  input  logic [3:0] dev0_awcache,
  input  logic [2:0] dev0_awprot,
  input  logic [3:0] dev0_awqos,
  input  logic [175:0] dev0_awuser,
  input  logic dev1_arvalid,
  output logic dev1_arready,
  input  logic [47:0] dev1_araddr,
  input  logic [5:0] dev1_arid,
  input  logic [7:0] dev1_arlen,
  input  logic [2:0] dev1_arsize,
  input  logic [1:0] dev1_arburst,
  input  logic dev1_arlock,
  input  logic [3:0] dev1_arcache,
  input  logic [2:0] dev1_arprot,
  input  logic [3:0] dev1_arqos,
  input  logic [175:0] dev1_aruser,
  input  logic dev1_awvalid,
  output logic dev1_awready,
  input  logic [47:0] dev1_awaddr,
  input  logic [5:0] dev1_awid,
  input  logic [7:0] dev1_awlen,
  input  logic [2:0] dev1_awsize,
  input  logic [1:0] dev1_awburst,
  input  logic dev1_awlock,
  input  logic [3:0] dev1_awcache,
  input  logic [2:0] dev1_awprot,
  input  logic [3:0] dev1_awqos,
  input  logic [175:0] dev1_awuser,
  input  logic dev2_arvalid,
  output logic dev2_arready,
  input  logic [47:0] dev2_araddr,
  input  logic [5:0] dev2_arid,
  input  logic [7:0] dev2_arlen,
  input  logic [2:0] dev2_arsize,
  input  logic [1:0] dev2_arburst,
  input  logic dev2_arlock,
  input  logic [3:0] dev2_arcache,
  input  logic [2:0] dev2_arprot,
  input  logic [3:0] dev2_arqos,
  input  logic [175:0] dev2_aruser,
  input  logic dev2_awvalid,
  output logic dev2_awready,
  input  logic [47:0] dev2_awaddr,
  input  logic [5:0] dev2_awid,
  input  logic [7:0] dev2_awlen,
  input  logic [2:0] dev2_awsize,
  input  logic [1:0] dev2_awburst,
  input  logic dev2_awlock,
  input  logic [3:0] dev2_awcache,
  input  logic [2:0] dev2_awprot,
  input  logic [3:0] dev2_awqos,
  input  logic [175:0] dev2_awuser,
  input  logic dev3_arvalid,
  output logic dev3_arready,
  input  logic [47:0] dev3_araddr,
  input  logic [5:0] dev3_arid,
  input  logic [7:0] dev3_arlen,
  input  logic [2:0] dev3_arsize,
  input  logic [1:0] dev3_arburst,
  input  logic dev3_arlock,
  input  logic [3:0] dev3_arcache,
  input  logic [2:0] dev3_arprot,
  input  logic [3:0] dev3_arqos,
  input  logic [175:0] dev3_aruser,
  input  logic dev3_awvalid,
  output logic dev3_awready,
  input  logic [47:0] dev3_awaddr,
  input  logic [5:0] dev3_awid,
  input  logic [7:0] dev3_awlen,
  input  logic [2:0] dev3_awsize,
  input  logic [1:0] dev3_awburst,
  input  logic dev3_awlock,
  input  logic [3:0] dev3_awcache,
  input  logic [2:0] dev3_awprot,
  input  logic [3:0] dev3_awqos,
  input  logic [175:0] dev3_awuser,

  // memory-side channels
  output logic mem0_arvalid,
  input  logic mem0_arready,
  output logic [47:0] mem0_araddr,
  output logic [5:0] mem0_arid,
  output logic [7:0] mem0_arlen,
  output logic [2:0] mem0_arsize,
  output logic [1:0] mem0_arburst,
  output logic mem0_arlock,
  output logic [3:0] mem0_arcache,
  output logic [2:0] mem0_arprot,
  output logic [3:0] mem0_arqos,
  output logic [3:0] mem0_arverdict,
  output logic mem0_awvalid,
  input  logic mem0_awready,
  output logic [47:0] mem0_awaddr,
  output logic [5:0] mem0_awid,
  output logic [7:0] mem0_awlen,
  output logic [2:0] mem0_awsize,
  output logic [1:0] mem0_awburst,
  output logic mem0_awlock,
  output logic [3:0] mem0_awcache,
  output logic [2:0] mem0_awprot,
  output logic [3:0] mem0_awqos,
  output logic [3:0] mem0_awverdict,
  output logic mem1_arvalid,
  input  logic mem1_arready,
  output logic [47:0] mem1_araddr,
  output logic [5:0] mem1_arid,
  output logic [7:0] mem1_arlen,
  output logic [2:0] mem1_arsize,
  output logic [1:0] mem1_arburst,
  output logic mem1_arlock,
  output logic [3:0] mem1_arcache,
  output logic [2:0] mem1_arprot,
  output logic [3:0] mem1_arqos,
  output logic [3:0] mem1_arverdict,
  output logic mem1_awvalid,
  input  logic mem1_awready,
  output logic [47:0] mem1_awaddr,
  output logic [5:0] mem1_awid,
  output logic [7:0] mem1_awlen,
  output logic [2:0] mem1_awsize,
  output logic [1:0] mem1_awburst,
  output logic mem1_awlock,
  output logic [3:0] mem1_awcache,
  output logic [2:0] mem1_awprot,
  output logic [3:0] mem1_awqos,
  output logic [3:0] mem1_awverdict,
  output logic mem2_arvalid,
  input  logic mem2_arready,
  output logic [47:0] mem2_araddr,
  output logic [5:0] mem2_arid,
  output logic [7:0] mem2_arlen,
  output logic [2:0] mem2_arsize,
  output logic [1:0] mem2_arburst,
  output logic mem2_arlock,
  output logic [3:0] mem2_arcache,
  output logic [2:0] mem2_arprot,
  output logic [3:0] mem2_arqos,
  output logic [3:0] mem2_arverdict,
  output logic mem2_awvalid,
  input  logic mem2_awready,
  output logic [47:0] mem2_awaddr,
  output logic [5:0] mem2_awid,
  output logic [7:0] mem2_awlen,
  output logic [2:0] mem2_awsize,
  output logic [1:0] mem2_awburst,
  output logic mem2_awlock,
  output logic [3:0] mem2_awcache,
  output logic [2:0] mem2_awprot,
  output logic [3:0] mem2_awqos,
  output logic [3:0] mem2_awverdict,
  output logic mem3_arvalid,
  input  logic mem3_arready,
  output logic [47:0] mem3_araddr,
  output logic [5:0] mem3_arid,
  output logic [7:0] mem3_arlen,
  output logic [2:0] mem3_arsize,
  output logic [1:0] mem3_arburst,
  output logic mem3_arlock,
  output logic [3:0] mem3_arcache,
  output logic [2:0] mem3_arprot,
  output logic [3:0] mem3_arqos,
  output logic [3:0] mem3_arverdict,
  output logic mem3_awvalid,
  input  logic mem3_awready,
  output logic [47:0] mem3_awaddr,
  output logic [5:0] mem3_awid,
  output logic [7:0] mem3_awlen,
  output logic [2:0] mem3_awsize,
  output logic [1:0] mem3_awburst,
  output logic mem3_awlock,
  output logic [3:0] mem3_awcache,
  output logic [2:0] mem3_awprot,
  output logic [3:0] mem3_awqos,
  output logic [3:0] mem3_awverdict,

  // fill master
  output logic memfill_arvalid,
  input  logic memfill_arready,
  output logic [47:0] memfill_araddr,
  output logic memfill_arid,
  input  logic memfill_rvalid,
  output logic memfill_rready,
  input  logic [127:0] memfill_rdata,
  input  logic memfill_rid,
  input  logic [1:0] memfill_rresp,

  // burst completions
  input  logic memcpl0_valid,
  input  logic [1:0] memcpl0_port,
  input  logic memcpl0_write,
  input  logic [5:0] memcpl0_id,
  input  logic memcpl1_valid,
  input  logic [1:0] memcpl1_port,
  input  logic memcpl1_write,
  input  logic [5:0] memcpl1_id,

  // tag change notices
  input  logic memtag_valid,
  output logic memtag_ready,
  input  logic [47:10] memtag_addr,

  // AHB-Lite slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  output logic ahb_irq
);

  // core and AHB resets
  logic core_rst_n;
  logic ahb_rst_n;
  logic rst;
  logic core_ready;

  cbu_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  cbu_reset_sync u_ahb_reset (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(ahb_rst_n)
  );

  assign rst = ~core_rst_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // device and memory-side channels by source
  logic [NUM_SOURCES-1:0] src_valid;
  logic [NUM_SOURCES-1:0] src_ready;
  req_t src_req [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] out_valid;
  logic [NUM_SOURCES-1:0] out_ready;
  memreq_t out_req [NUM_SOURCES];

  assign src_valid[0] = dev0_arvalid;
  assign dev0_arready = src_ready[0] & core_rst_n;
  assign src_req[0] = '{dev0_araddr, dev0_arid, dev0_arlen, dev0_arsize, dev0_arburst, dev0_arlock, dev0_arcache, dev0_arprot, dev0_arqos, dev0_aruser[175:128], dev0_aruser[127:0]};
  assign src_valid[1] = dev0_awvalid;
  assign dev0_awready = src_ready[1] & core_rst_n;
  assign src_req[1] = '{dev0_awaddr, dev0_awid, dev0_awlen, dev0_awsize, dev0_awburst, dev0_awlock, dev0_awcache, dev0_awprot, dev0_awqos, dev0_awuser[175:128], dev0_awuser[127:0]};
  assign src_valid[2] = dev1_arvalid;
  assign dev1_arready = src_ready[2] & core_rst_n;
  assign src_req[2] = '{dev1_araddr, dev1_arid, dev1_arlen, dev1_arsize, dev1_arburst, dev1_arlock, dev1_arcache, dev1_arprot, dev1_arqos, dev1_aruser[175:128], dev1_aruser[127:0]};
  assign src_valid[3] = dev1_awvalid;
  assign dev1_awready = src_ready[3] & core_rst_n;
  assign src_req[3] = '{dev1_awaddr, dev1_awid, dev1_awlen, dev1_awsize, dev1_awburst, dev1_awlock, dev1_awcache, dev1_awprot, dev1_awqos, dev1_awuser[175:128], dev1_awuser[127:0]};
  assign src_valid[4] = dev2_arvalid;
  assign dev2_arready = src_ready[4] & core_rst_n;
  assign src_req[4] = '{dev2_araddr, dev2_arid, dev2_arlen, dev2_arsize, dev2_arburst, dev2_arlock, dev2_arcache, dev2_arprot, dev2_arqos, dev2_aruser[175:128], dev2_aruser[127:0]};
  assign src_valid[5] = dev2_awvalid;
  assign dev2_awready = src_ready[5] & core_rst_n;
  assign src_req[5] = '{dev2_awaddr, dev2_awid, dev2_awlen, dev2_awsize, dev2_awburst, dev2_awlock, dev2_awcache, dev2_awprot, dev2_awqos, dev2_awuser[175:128], dev2_awuser[127:0]};
  assign src_valid[6] = dev3_arvalid;
  assign dev3_arready = src_ready[6] & core_rst_n;
  assign src_req[6] = '{dev3_araddr, dev3_arid, dev3_arlen, dev3_arsize, dev3_arburst, dev3_arlock, dev3_arcache, dev3_arprot, dev3_arqos, dev3_aruser[175:128], dev3_aruser[127:0]};
  assign src_valid[7] = dev3_awvalid;
  assign dev3_awready = src_ready[7] & core_rst_n;
  assign src_req[7] = '{dev3_awaddr, dev3_awid, dev3_awlen, dev3_awsize, dev3_awburst, dev3_awlock, dev3_awcache, dev3_awprot, dev3_awqos, dev3_awuser[175:128], dev3_awuser[127:0]};
  assign mem0_arvalid = out_valid[0] & core_rst_n;
  assign out_ready[0] = mem0_arready;
  assign {mem0_araddr, mem0_arid, mem0_arlen, mem0_arsize, mem0_arburst, mem0_arlock, mem0_arcache, mem0_arprot, mem0_arqos, mem0_arverdict} = out_req[0];
  assign mem0_awvalid = out_valid[1] & core_rst_n;
  assign out_ready[1] = mem0_awready;
  assign {mem0_awaddr, mem0_awid, mem0_awlen, mem0_awsize, mem0_awburst, mem0_awlock, mem0_awcache, mem0_awprot, mem0_awqos, mem0_awverdict} = out_req[1];
  assign mem1_arvalid = out_valid[2] & core_rst_n;
  assign out_ready[2] = mem1_arready;
  assign {mem1_araddr, mem1_arid, mem1_arlen, mem1_arsize, mem1_arburst, mem1_arlock, mem1_arcache, mem1_arprot, mem1_arqos, mem1_arverdict} = out_req[2];
  assign mem1_awvalid = out_valid[3] & core_rst_n;
  assign out_ready[3] = mem1_awready;
  assign {mem1_awaddr, mem1_awid, mem1_awlen, mem1_awsize, mem1_awburst, mem1_awlock, mem1_awcache, mem1_awprot, mem1_awqos, mem1_awverdict} = out_req[3];
  assign mem2_arvalid = out_valid[4] & core_rst_n;
  assign out_ready[4] = mem2_arready;
  assign {mem2_araddr, mem2_arid, mem2_arlen, mem2_arsize, mem2_arburst, mem2_arlock, mem2_arcache, mem2_arprot, mem2_arqos, mem2_arverdict} = out_req[4];
  assign mem2_awvalid = out_valid[5] & core_rst_n;
  assign out_ready[5] = mem2_awready;
  assign {mem2_awaddr, mem2_awid, mem2_awlen, mem2_awsize, mem2_awburst, mem2_awlock, mem2_awcache, mem2_awprot, mem2_awqos, mem2_awverdict} = out_req[5];
  assign mem3_arvalid = out_valid[6] & core_rst_n;
  assign out_ready[6] = mem3_arready;
  assign {mem3_araddr, mem3_arid, mem3_arlen, mem3_arsize, mem3_arburst, mem3_arlock, mem3_arcache, mem3_arprot, mem3_arqos, mem3_arverdict} = out_req[6];
  assign mem3_awvalid = out_valid[7] & core_rst_n;
  assign out_ready[7] = mem3_awready;
  assign {mem3_awaddr, mem3_awid, mem3_awlen, mem3_awsize, mem3_awburst, mem3_awlock, mem3_awcache, mem3_awprot, mem3_awqos, mem3_awverdict} = out_req[7];

  // sweep state seen by every unit
  logic epoch;
  logic gen;
  logic sweep_busy;

  // admission and steering
  req_t src_hold [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] src_hold_gen;
  logic [5:0] samp_id [NUM_SOURCES];
  logic [NUM_SOURCES-1:0] mq_block;
  logic [1:0] mq_room;
  logic [1:0] mq_reserve;
  logic [1:0] trk_room;
  logic [1:0] trk_reserve;
  logic replay_valid;
  logic replay_bank;
  logic [2:0] replay_src;
  logic replay_grant;
  logic [NUM_BANKS-1:0] sweep_req;
  logic [NUM_SOURCES-1:0] egress_release;
  logic [NUM_SOURCES-1:0] s1_sel [NUM_BANKS];
  logic [NUM_BANKS-1:0] s1_replay_sel;
  logic [NUM_BANKS-1:0] s1_sweep_slot;
  req_t rp_req;
  meta_t rp_meta;
  logic [NUM_BANKS-1:0] s1_valid;
  req_t s1_req [NUM_BANKS];
  meta_t s1_meta [NUM_BANKS];

  // lane commit (S4) and egress (S6) events
  logic [NUM_BANKS-1:0] c_valid;
  logic [2:0] c_kind [NUM_BANKS];
  meta_t c_meta [NUM_BANKS];
  req_t c_req [NUM_BANKS];
  logic [2:0] dq_src [NUM_BANKS];
  logic [5:0] dq_id [NUM_BANKS];
  logic [NUM_BANKS-1:0] dq_dep;
  logic [NUM_BANKS-1:0] e_valid;
  logic [2:0] e_src [NUM_BANKS];
  logic [NUM_BANKS-1:0] e_gen;
  memreq_t e_req [NUM_BANKS];
  burst_t e_burst [NUM_BANKS];
  denial_t e_denial [NUM_BANKS];
  logic [NUM_BANKS-1:0] lane_old_gen;

  // capability cache banks
  logic [63:0] bank_rd_tag [NUM_BANKS];
  logic [127:0] bank_rd_data [NUM_BANKS];
  logic [NUM_BANKS-1:0] swp_op_valid;
  logic [NUM_BANKS-1:0] swp_op_write;
  logic [7:0] swp_op_idx [NUM_BANKS];
  logic [NUM_BANKS-1:0] swp_wr_valid;
  logic [7:0] swp_wr_idx [NUM_BANKS];
  logic cc_walk_done;
  logic tc_walk_done;

  // sweep, tracker, miss queue and register file
  logic sweep_start;
  logic sweep_started;
  logic sweep_done;
  logic sweep_ignored;
  logic [47:0] reg_sweep_base;
  logic [48:0] reg_sweep_top;
  logic [47:0] swp_range_base;
  logic [48:0] swp_range_top;
  logic tflush_req;
  logic [7:0] tflush_idx;
  logic tflush_ack;
  logic mq_old_gen;
  logic eg_old_gen;
  logic fill_old_busy;
  logic trk_marked_live;
  logic [47:4] tag_base;
  logic err_valid;
  denial_t err_info;
  logic err_release;

  // register handshake between hclk and clk_core
  logic hs_req;
  logic hs_write;
  logic [11:2] hs_addr;
  logic [31:0] hs_wdata;
  logic hs_ack;
  logic [31:0] hs_rdata;
  logic hs_core_ready;
  logic hs_irq;
  logic hs_ahb_alive;

  assign core_ready = cc_walk_done & tc_walk_done;

  // hold every handshake low from the moment the core reset asserts
  logic tag_ready;
  logic fill_arvalid;
  logic fill_rready;

  assign memtag_ready = tag_ready & core_rst_n;
  assign memfill_arvalid = fill_arvalid & core_rst_n;
  assign memfill_rready = fill_rready & core_rst_n;

  cbu_ingress u_ingress (
    .clk(clk_core),
    .rst(rst),
    .test_en(scan_en),
    .core_ready(core_ready),
    .gen(gen),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_req(src_req),
    .src_hold(src_hold),
    .src_hold_gen(src_hold_gen),
    .samp_id(samp_id),
    .mq_block(mq_block),
    .mq_room(mq_room),
    .mq_reserve(mq_reserve),
    .trk_room(trk_room),
    .trk_reserve(trk_reserve),
    .replay_valid(replay_valid),
    .replay_bank(replay_bank),
    .replay_src(replay_src),
    .replay_grant(replay_grant),
    .sweep_req(sweep_req),
    .egress_release(egress_release),
    .s1_sel(s1_sel),
    .s1_replay_sel(s1_replay_sel),
    .s1_sweep_slot(s1_sweep_slot)
  );

  cbu_steer u_steer (
    .src_hold(src_hold),
    .src_hold_gen(src_hold_gen),
    .s1_sel(s1_sel),
    .s1_replay_sel(s1_replay_sel),
    .rp_req(rp_req),
    .rp_meta(rp_meta),
    .s1_valid(s1_valid),
    .s1_req(s1_req),
    .s1_meta(s1_meta)
  );

  cbu_capcache u_capcache (
    .clk(clk_core),
    .rst(rst),
    .epoch(epoch),
    .s1_valid(s1_valid),
    .s1_req(s1_req),
    .s1_meta(s1_meta),
    .s1_sweep_slot(s1_sweep_slot),
    .swp_op_valid(swp_op_valid),
    .swp_op_write(swp_op_write),
    .swp_op_idx(swp_op_idx),
    .bank_rd_tag(bank_rd_tag),
    .bank_rd_data(bank_rd_data),
    .swp_wr_valid(swp_wr_valid),
    .swp_wr_idx(swp_wr_idx),
    .walk_done(cc_walk_done)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_lane
    cbu_lane #(
      .BANK(b)
    ) u_lane (
      .clk(clk_core),
      .rst(rst),
      .test_en(scan_en),
      .epoch(epoch),
      .gen(gen),
      .s1_valid(s1_valid[b]),
      .s1_req(s1_req[b]),
      .s1_meta(s1_meta[b]),
      .rd_tag(bank_rd_tag[b]),
      .rd_data(bank_rd_data[b]),
      .swp_wr_valid(swp_wr_valid[b]),
      .swp_wr_idx(swp_wr_idx[b]),
      .dq_src(dq_src[b]),
      .dq_id(dq_id[b]),
      .dq_dep(dq_dep[b]),
      .c_valid(c_valid[b]),
      .c_kind(c_kind[b]),
      .c_meta(c_meta[b]),
      .c_req(c_req[b]),
      .e_valid(e_valid[b]),
      .e_src(e_src[b]),
      .e_gen(e_gen[b]),
      .e_req(e_req[b]),
      .e_burst(e_burst[b]),
      .e_denial(e_denial[b]),
      .old_gen(lane_old_gen[b])
    );
  end

  cbu_missq u_missq (
    .clk(clk_core),
    .rst(rst),
    .test_en(scan_en),
    .core_ready(core_ready),
    .epoch(epoch),
    .gen(gen),
    .tag_base(tag_base),
    .samp_id(samp_id),
    .mq_block(mq_block),
    .mq_room(mq_room),
    .mq_reserve(mq_reserve),
    .replay_valid(replay_valid),
    .replay_bank(replay_bank),
    .replay_src(replay_src),
    .replay_grant(replay_grant),
    .rp_req(rp_req),
    .rp_meta(rp_meta),
    .dq_src(dq_src),
    .dq_id(dq_id),
    .dq_dep(dq_dep),
    .c_valid(c_valid),
    .c_kind(c_kind),
    .c_meta(c_meta),
    .c_req(c_req),
    .tflush_req(tflush_req),
    .tflush_idx(tflush_idx),
    .tflush_ack(tflush_ack),
    .memtag_valid(memtag_valid),
    .memtag_ready(tag_ready),
    .memtag_addr(memtag_addr),
    .memfill_arvalid(fill_arvalid),
    .memfill_arready(memfill_arready),
    .memfill_araddr(memfill_araddr),
    .memfill_arid(memfill_arid),
    .memfill_rvalid(memfill_rvalid),
    .memfill_rready(fill_rready),
    .memfill_rdata(memfill_rdata),
    .memfill_rid(memfill_rid),
    .memfill_rresp(memfill_rresp),
    .walk_done(tc_walk_done),
    .old_gen(mq_old_gen),
    .fill_old_busy(fill_old_busy)
  );

  cbu_sweep u_sweep (
    .clk(clk_core),
    .rst(rst),
    .test_en(scan_en),
    .sweep_start(sweep_start),
    .reg_sweep_base(reg_sweep_base),
    .reg_sweep_top(reg_sweep_top),
    .s1_sweep_slot(s1_sweep_slot),
    .sweep_req(sweep_req),
    .swp_op_valid(swp_op_valid),
    .swp_op_write(swp_op_write),
    .swp_op_idx(swp_op_idx),
    .bank_rd_tag(bank_rd_tag),
    .bank_rd_data(bank_rd_data),
    .tflush_req(tflush_req),
    .tflush_idx(tflush_idx),
    .tflush_ack(tflush_ack),
    .lane_old_gen(lane_old_gen),
    .mq_old_gen(mq_old_gen),
    .eg_old_gen(eg_old_gen),
    .fill_old_busy(fill_old_busy),
    .trk_marked_live(trk_marked_live),
    .epoch(epoch),
    .gen(gen),
    .busy(sweep_busy),
    .started(sweep_started),
    .done(sweep_done),
    .ignored(sweep_ignored),
    .range_base(swp_range_base),
    .range_top(swp_range_top)
  );

  cbu_tracker #(
    .DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk(clk_core),
    .rst(rst),
    .test_en(scan_en),
    .trk_room(trk_room),
    .trk_reserve(trk_reserve),
    .c_valid(c_valid),
    .c_kind(c_kind),
    .e_valid(e_valid),
    .e_req(e_req),
    .e_burst(e_burst),
    .cpl_valid({memcpl1_valid, memcpl0_valid}),
    .cpl_port({memcpl1_port, memcpl0_port}),
    .cpl_write({memcpl1_write, memcpl0_write}),
    .cpl_id({memcpl1_id, memcpl0_id}),
    .sweep_started(sweep_started),
    .sweep_busy(sweep_busy),
    .range_base(swp_range_base),
    .range_top(swp_range_top),
    .marked_live(trk_marked_live)
  );

  cbu_egress u_egress (
    .clk(clk_core),
    .rst(rst),
    .test_en(scan_en),
    .gen(gen),
    .e_valid(e_valid),
    .e_src(e_src),
    .e_gen(e_gen),
    .e_req(e_req),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_req(out_req),
    .release_src(egress_release),
    .old_gen(eg_old_gen)
  );

  cbu_errlog u_errlog (
    .clk(clk_core),
    .rst(rst),
    .test_en(scan_en),
    .e_valid(e_valid),
    .e_req(e_req),
    .e_denial(e_denial),
    .release_log(err_release),
    .log_valid(err_valid),
    .log_info(err_info)
  );

  cbu_regs u_regs (
    .clk(clk_core),
    .rst(rst),
    .test_en(scan_en),
    .core_ready(core_ready),
    .hs_req(hs_req),
    .hs_write(hs_write),
    .hs_addr(hs_addr),
    .hs_wdata(hs_wdata),
    .hs_ack(hs_ack),
    .hs_rdata(hs_rdata),
    .hs_core_ready(hs_core_ready),
    .hs_irq(hs_irq),
    .hs_ahb_alive(hs_ahb_alive),
    .sweep_busy(sweep_busy),
    .sweep_started(sweep_started),
    .sweep_done(sweep_done),
    .sweep_ignored(sweep_ignored),
    .sweep_start(sweep_start),
    .sweep_base(reg_sweep_base),
    .sweep_top(reg_sweep_top),
    .tag_base(tag_base),
    .err_valid(err_valid),
    .err_info(err_info),
    .err_release(err_release)
  );

  cbu_ahb u_ahb (
    .hclk(hclk),
    .hrst(~ahb_rst_n),
    .test_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .hs_req(hs_req),
    .hs_write(hs_write),
    .hs_addr(hs_addr),
    .hs_wdata(hs_wdata),
    .hs_ack(hs_ack),
    .hs_rdata(hs_rdata),
    .hs_core_ready(hs_core_ready),
    .hs_irq(hs_irq),
    .hs_ahb_alive(hs_ahb_alive)
  );

endmodule
