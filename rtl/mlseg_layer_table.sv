// ============================================================================
// mlseg_layer_table.sv : layer-table macros and slotted access
// ============================================================================

module mlseg_layer_table #(
  parameter int READERS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_busy,
  input  logic [8:0]           init_addr,
  input  logic [READERS-1:0]   rd_req,
  input  logic [READERS-1:0]   rd_req_field,
  input  logic [READERS*8-1:0] rd_req_region,
  output logic [READERS-1:0]   rd_ack,
  output logic [44:0]          rd_data,
  input  logic                 pass_req,
  input  logic                 pass_write,
  input  logic                 pass_field,
  input  logic [7:0]           pass_region,
  input  logic [44:0]          pass_wdata,
  output logic                 pass_ack
);

  // v0 = (0, 0), v1 = (+32, 0), depth 0
  localparam logic [47:0] INITIAL_ENTRY = 48'h0000_0800_0000;

  // --------------------------------------------------------------------------
  // Slot scheduler
  // --------------------------------------------------------------------------

  // Reader r owns slot r, and slots READERS to 7 belong to the pass.
  // Initialization takes every cycle while it runs and writes both macros.
  logic [2:0] slot;
  logic       slot_request;
  logic       slot_field;
  logic [7:0] slot_region;
  logic       init_write;
  logic       reader_grant;
  logic       pass_grant;
  logic       pass_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // reader of the current slot
  always_comb begin
    slot_request = 1'b0;
    slot_field   = 1'b0;
    slot_region  = 8'd0;
    for (int reader = 0; reader < READERS; reader++) begin
      if (slot == 3'(reader)) begin
        slot_request = rd_req[reader];
        slot_field   = rd_req_field[reader];
        slot_region  = rd_req_region[8*reader +: 8];
      end
    end
  end

  assign init_write   = init_busy && !init_addr[8];
  assign reader_grant = !init_busy && slot_request;

  // A pass request stays high through its ack cycle, so a second grant is
  // held off until the cycle after the ack.
  assign pass_grant = !init_busy && ({1'b0, slot} >= 4'(READERS)) && pass_req && !pass_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
    end else if (pass_grant) begin
      pass_pending <= 1'b1;
    end else if (pass_ack) begin
      pass_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Macro inputs
  // --------------------------------------------------------------------------

  logic [1:0]  table_enable;
  logic        table_write;
  logic        table_read;
  logic [7:0]  table_address;
  logic [47:0] table_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 2'b00;
      table_write  <= 1'b0;
      table_read   <= 1'b0;
    end else begin
      table_enable[0] <= init_write || (reader_grant && !slot_field) || (pass_grant && !pass_field);
      table_enable[1] <= init_write || (reader_grant && slot_field) || (pass_grant && pass_field);
      table_write     <= init_write || (pass_grant && pass_write);
      table_read      <= reader_grant || (pass_grant && !pass_write);
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy) begin
      table_address    <= init_addr[7:0];
      table_write_data <= INITIAL_ENTRY;
    end else begin
      table_address    <= reader_grant ? slot_region : pass_region;
      table_write_data <= {3'b000, pass_wdata};
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] table_data [2];
  /* verilator lint_on UNUSEDSIGNAL */

  mlseg_sram_lt u_lt0 (
    .clk          (clk),
    .enable       (table_enable[0]),
    .write_enable (table_write),
    .read_enable  (table_read),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_data[0])
  );

  mlseg_sram_lt u_lt1 (
    .clk          (clk),
    .enable       (table_enable[1]),
    .write_enable (table_write),
    .read_enable  (table_read),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_data[1])
  );

  // --------------------------------------------------------------------------
  // Access tags and acks
  // --------------------------------------------------------------------------

  // Tag stage 0 travels with the macro inputs and stage 1 with the macro
  // edge. The ack rises with the capture register, three cycles after the
  // grant.
  logic       tag_valid [2];
  logic       tag_pass  [2];
  logic       tag_field [2];
  logic [2:0] tag_slot  [2];
  logic       read_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      rd_ack       <= '0;
      pass_ack     <= 1'b0;
    end else begin
      tag_valid[0] <= reader_grant || pass_grant;
      tag_valid[1] <= tag_valid[0];
      for (int reader = 0; reader < READERS; reader++) begin
        rd_ack[reader] <= tag_valid[1] && !tag_pass[1] && (tag_slot[1] == 3'(reader));
      end
      pass_ack <= tag_valid[1] && tag_pass[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_pass[0]  <= pass_grant;
    tag_field[0] <= reader_grant ? slot_field : pass_field;
    tag_slot[0]  <= slot;
    tag_pass[1]  <= tag_pass[0];
    tag_field[1] <= tag_field[0];
    tag_slot[1]  <= tag_slot[0];
    read_select  <= tag_field[1];
  end

  assign rd_data = read_select ? table_data[1][44:0] : table_data[0][44:0];

endmodule
