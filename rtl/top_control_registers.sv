// Control and status registers on clk, with the core side of the register-port crossing
// The request level from reg_clk is synchronized, and the address, write flag and data, which
// the register port holds stable while the request is up, are captured on its rising edge.
// The access is performed in the next cycle, and the acknowledge level rises with the read data
// and stays up until the request falls. The read data register has no reset, so a read that
// completed before a core reset still returns its own data.
module top_control_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,

  input  logic        quad_accepted,
  input  logic        top_idle,
  input  logic [3:0]  slice_flush_busy,
  input  logic [3:0]  slice_fill_wait,
  input  logic [3:0]  slice_idle,
  input  logic [3:0]  slice_miss,
  input  logic [3:0]  slice_writeback,
  input  logic [3:0]  slice_hold,
  input  logic        writer_write,
  input  logic        writer_idle,
  input  logic        link_quiet,

  output logic [3:0]  cfg_flush,
  output logic [3:0]  cfg_force_exp,
  output logic        hold_input
);

  localparam logic [31:0] IDENTITY = 32'h4252_4F50;
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_SCRATCH = 10'h003;
  localparam logic [9:0] ADDRESS_QUADS = 10'h004;
  localparam logic [9:0] ADDRESS_WRITES = 10'h005;
  localparam logic [9:0] ADDRESS_MISSES = 10'h006;
  localparam logic [9:0] ADDRESS_WRITEBACKS = 10'h007;
  localparam logic [9:0] ADDRESS_HOLDS = 10'h008;

  logic        request_seen;
  logic        access_start;
  logic        access_busy;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        write_ctrl;
  logic        write_scratch;
  logic [31:0] read_value;

  logic [3:0]  flush_busy;
  logic [3:0]  fill_wait;
  logic [3:0]  idle_slices;
  logic [3:0]  miss;
  logic [3:0]  writeback;
  logic [3:0]  hold;
  logic        write_sent;
  logic        idle_writer;
  logic        idle;
  logic        quiet_seen;

  logic        force_expanded;
  logic        flush_active;
  logic [3:0]  flush_guard;
  logic [31:0] scratch;
  logic [31:0] quads;
  logic [31:0] writes;
  logic [31:0] misses;
  logic [31:0] writebacks;
  logic [31:0] holds;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // crossing from reg_clk
  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign access_start = request_seen && !acknowledge && !access_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_busy <= access_start;
      acknowledge <= request_seen && (acknowledge || access_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  // partition status, received in flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 4'd0;
      fill_wait <= 4'd0;
      idle_slices <= 4'd0;
      miss <= 4'd0;
      writeback <= 4'd0;
      hold <= 4'd0;
      write_sent <= 1'b0;
      idle_writer <= 1'b0;
      idle <= 1'b0;
      quiet_seen <= 1'b0;
    end else begin
      flush_busy <= slice_flush_busy;
      fill_wait <= slice_fill_wait;
      idle_slices <= slice_idle;
      miss <= slice_miss;
      writeback <= slice_writeback;
      hold <= slice_hold;
      write_sent <= writer_write;
      idle_writer <= writer_idle;
      idle <= top_idle && idle_writer && idle_slices == 4'hF;
      quiet_seen <= link_quiet;
    end
  end

  // register writes
  assign write_ctrl = access_busy && access_write && access_address == ADDRESS_CTRL;
  assign write_scratch = access_busy && access_write && access_address == ADDRESS_SCRATCH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_expanded <= 1'b0;
      hold_input <= 1'b0;
      scratch <= 32'd0;
    end else begin
      if (write_ctrl) begin
        force_expanded <= access_wdata[1];
        hold_input <= access_wdata[2];
      end
      if (write_scratch)
        scratch <= access_wdata;
    end
  end

  // flush
  // FLUSH reads 1 for at least 15 cycles and then until every slice is done, because a slice
  // raises stat_flush_busy only a few cycles after cfg_flush reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_guard <= 4'd0;
    end else if (write_ctrl && access_wdata[0]) begin
      flush_active <= 1'b1;
      flush_guard <= 4'd15;
    end else begin
      if (flush_guard != 4'd0)
        flush_guard <= flush_guard - 4'd1;
      else if (flush_busy == 4'd0)
        flush_active <= 1'b0;
    end
  end

  // control outputs, one register set per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_flush <= 4'd0;
      cfg_force_exp <= 4'd0;
    end else begin
      cfg_flush <= {4{write_ctrl && access_wdata[0]}};
      cfg_force_exp <= {4{force_expanded}};
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quads <= 32'd0;
      writes <= 32'd0;
      misses <= 32'd0;
      writebacks <= 32'd0;
      holds <= 32'd0;
    end else begin
      quads <= quads + 32'(quad_accepted);
      writes <= writes + 32'(write_sent);
      misses <= misses + 32'(count_ones(miss));
      writebacks <= writebacks + 32'(count_ones(writeback));
      holds <= holds + 32'(count_ones(hold));
    end
  end

  // reads
  always_comb begin
    case (access_address)
      ADDRESS_ID:         read_value = IDENTITY;
      ADDRESS_CTRL:       read_value = {29'd0, hold_input, force_expanded, flush_active};
      ADDRESS_STATUS:     read_value = {25'd0, quiet_seen, fill_wait, idle, flush_active};
      ADDRESS_SCRATCH:    read_value = scratch;
      ADDRESS_QUADS:      read_value = quads;
      ADDRESS_WRITES:     read_value = writes;
      ADDRESS_MISSES:     read_value = misses;
      ADDRESS_WRITEBACKS: read_value = writebacks;
      ADDRESS_HOLDS:      read_value = holds;
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_busy)
      acknowledge_rdata <= read_value;
  end

endmodule
