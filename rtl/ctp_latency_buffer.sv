module ctp_latency_buffer
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic record_valid,
  input  logic [RECORD_W-1:0] record_data,
  input  logic [EVENT_NUMBER_W-1:0] record_event,
  output logic record_write,
  input  logic read_request,
  input  logic [BUFFER_ADDRESS_W-1:0] read_address,
  output logic read_valid,
  output logic [BUFFER_RECORD_W-1:0] read_data
);

  // write stage
  logic write_clk;
  logic [BUFFER_ADDRESS_W-1:0] write_address;
  logic [WORDS-1:0][31:0] write_data;

  ctp_clock_gate u_write_gate (
    .clk(clk),
    .enable(record_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // the event number takes the top bits of the last word
  logic [BUFFER_RECORD_W-1:0] stored_record;

  always_comb begin
    stored_record = '0;
    stored_record[RECORD_USED_W-1:0] = record_data[RECORD_USED_W-1:0];
    stored_record[BUFFER_RECORD_W-1 -: EVENT_NUMBER_W] = record_event;
  end

  always_ff @(posedge write_clk) begin
    write_address <= record_event[BUFFER_ADDRESS_W-1:0];
    write_data <= stored_record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= 1'b0;
    end else begin
      record_write <= record_valid;
    end
  end

  // memories
  logic select;
  logic [BUFFER_ADDRESS_W-1:0] address;
  logic [WORDS-1:0][31:0] sram_data;

  assign select = record_write | read_request;
  assign address = record_write ? write_address : read_address;

  for (genvar k = 0; k < WORDS; k++) begin : g_sram
    ctp_sram_sp u_sram (
      .clk(clk),
      .select(select),
      .write(record_write),
      .address(address),
      .write_data(write_data[k]),
      .read_data(sram_data[k])
    );
  end

  // read data registers beside the memories
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_valid <= read_pending;
    end
  end

  ctp_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

  // in shift every clock gate is open and every flip-flop takes scan data, so the assertion holds
  // in func alone
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !(record_write && read_request));

endmodule
