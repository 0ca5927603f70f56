// Sample history: six 1024-word banks with a read register row at each bank.
// The live write and the replay read share one port per bank, and the write wins. The scheduler
// only replays a frozen history, so a bank never sees both in one cycle. Each row is clocked
// only on the edge after its own bank was read, because the SRAM output leaves no room for an
// enable mux in front of the row.
module history
  import siena_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // live write
  input  logic             write_valid,
  input  logic [12:0]      write_address,
  input  logic [59:0]      write_data,

  // replay read
  input  logic             read_valid,
  input  logic [12:0]      read_address,
  output logic [5:0][59:0] read_row
);

  localparam int BANKS = HISTORY_WORDS / 1024;

  logic in_reset;

  assign in_reset = !rst_n;

  for (genvar i = 0; i < BANKS; i++) begin : gen_bank
    logic        bank_write;
    logic        bank_read;
    logic [9:0]  bank_address;
    logic [59:0] bank_data;
    logic        read_done;
    logic        row_clk;
    logic [59:0] row;

    assign read_row[i] = row;

    assign bank_write = write_valid && (write_address[12:10] == 3'(i));
    assign bank_read = read_valid && (read_address[12:10] == 3'(i));
    assign bank_address = bank_write ? write_address[9:0] : read_address[9:0];

    history_ram u_ram (
      .clk(clk),
      .enable(bank_write || bank_read),
      .write(bank_write),
      .address(bank_address),
      .write_data(write_data),
      .read_data(bank_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= bank_read && !bank_write;
      end
    end

    clock_gate u_row_gate (
      .clk(clk),
      .enable(read_done),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    // read row, SRAM output straight into the flops
    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= bank_data;
      end
    end

    // one access per bank and cycle
    assert property (@(posedge clk) disable iff (in_reset) !(bank_write && bank_read));
  end

endmodule
