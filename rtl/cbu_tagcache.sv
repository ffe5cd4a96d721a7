// Tag-bit cache

module cbu_tagcache (
  input  logic clk,
  input  logic rst,
  input  logic core_ready,

  // tag change notice
  input  logic memtag_valid,
  output logic memtag_ready,
  input  logic [7:0] memtag_index,
  output logic notice_fire,

  // sweep flush
  input  logic tflush_req,
  input  logic [7:0] tflush_idx,
  output logic tflush_ack,

  // line of the validation
  input  logic [7:0] line_index,
  input  logic [29:0] line_tag,
  input  logic [5:0] line_bit,

  // install
  input  logic install_valid,
  input  logic [63:0] install_line,
  output logic install_done,

  // lookup
  input  logic lookup_valid,
  output logic lookup_fire,
  output logic result_valid,
  output logic result_hit,
  output logic result_bit,

  output logic walk_done
);

  localparam int WAYS = 4;

  // clear the tags after reset
  logic walking;
  logic [7:0] walk_index;

  assign walking = ~walk_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_index <= 8'd0;
      walk_done <= 1'b0;
    end else if (walking) begin
      walk_index <= walk_index + 8'd1;
      walk_done <= walk_index == 8'd255;
    end
  end

  // Port priority is walk, notice, flush, install, lookup. The validator never asks for an install and a lookup
  // together, because it claims the next entry only after the install.
  logic flush_fire;

  assign memtag_ready = core_ready;
  assign notice_fire = memtag_valid & core_ready;
  assign flush_fire = tflush_req & ~walking & ~notice_fire;
  assign tflush_ack = flush_fire;
  assign install_done = install_valid & ~walking & ~notice_fire & ~tflush_req;
  assign lookup_fire = lookup_valid & ~walking & ~notice_fire & ~tflush_req;

  // select the macro address
  logic [7:0] address;

  always_comb begin
    if (walking) begin
      address = walk_index;
    end else if (notice_fire) begin
      address = memtag_index;
    end else if (tflush_req) begin
      address = tflush_idx;
    end else begin
      address = line_index;
    end
  end

  // advance the replacement way
  logic [1:0] victim;

  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= 2'd0;
    end else if (install_done) begin
      victim <= victim + 2'd1;
    end
  end

  // tag word: bit 31 valid, bits 29:0 the handle's bits 47:18
  logic zero_write;
  logic [31:0] tag_write;

  assign zero_write = walking | notice_fire | flush_fire;
  assign tag_write = {~zero_write, 1'b0, line_tag};

  logic [31:0] tag_read [WAYS];
  logic [63:0] line_read [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic install_here;

    assign install_here = install_done & (victim == 2'(w));

    cbu_sram_256x32 u_tag (
      .clk(clk),
      .ce(zero_write | install_here | lookup_fire),
      .we(~lookup_fire),
      .addr(address),
      .wdata(tag_write),
      .rdata(tag_read[w])
    );

    cbu_sram_256x64 u_line (
      .clk(clk),
      .ce(install_here | lookup_fire),
      .we(~lookup_fire),
      .addr(address),
      .wdata(install_line),
      .rdata(line_read[w])
    );
  end

  // time the lookup
  logic lookup_read;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_bit;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_read <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_read <= lookup_fire;
      result_valid <= lookup_read;
    end
  end

  // compare the ways as the macros deliver them
  always_ff @(posedge clk) begin
    if (lookup_read) begin
      for (int w = 0; w < WAYS; w++) begin
        way_hit[w] <= tag_read[w][31] & (tag_read[w][29:0] == line_tag);
        way_bit[w] <= line_read[w][line_bit];
      end
    end
  end

  assign result_hit = |way_hit;
  assign result_bit = |(way_hit & way_bit);

  // check the port users
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!core_ready || walk_done);
      assert (!(install_valid & lookup_valid));
    end
  end

endmodule
