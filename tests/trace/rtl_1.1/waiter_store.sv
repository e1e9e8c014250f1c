// Waiter store: four 128 x 64 banks by tag half and page parity, the records of one slot pair of a tag a cycle.
module waiter_store
  import dumai_ats_pkg::*;
(
  input  logic                   clk,

  // WRITE PORT
  // Both records of a slot pair are written together
  input  logic                   write,
  input  logic [TAG_BITS-1:0]    write_tag,
  input  logic [1:0]             write_pair,
  input  logic [63:0]            write_even_data,
  input  logic [63:0]            write_odd_data,
  output logic                   write_displaced,     // the write gave way to the read and is presented again

  // READ PORT
  // Data is valid in the cycle after the read is presented. A write to a bank that the read needs wins, unless
  // the read has the fragment store's grant, and read_lost asks for the read again.
  input  logic                   read_grant,
  input  logic                   read_even,
  input  logic                   read_odd,
  input  logic [TAG_BITS-1:0]    read_tag,
  input  logic [1:0]             read_pair,
  output logic                   read_lost,
  output logic [63:0]            read_even_data,
  output logic [63:0]            read_odd_data
);

  // BANK ACCESS
  // Bank b holds tag half b[1] and page parity b[0], row {tag[4:0], page[2:1]}
  logic [3:0]        bank_write_request;
  logic [3:0]        bank_write;
  logic [3:0]        bank_read;
  logic              conflict;
  logic [3:0]        bank_enable;
  logic [3:0][6:0]   bank_address;
  logic [3:0][63:0]  bank_data_in;
  logic [3:0][63:0]  bank_data_out;
  logic              read_half;           // tag half of the read now on the bank outputs

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write_request[b] = write && write_tag[TAG_BITS-1] == b[1];
      bank_read[b] = (b[0] ? read_odd : read_even) && read_tag[TAG_BITS-1] == b[1];
    end
  end

  // A displaced write holds the request builder for a cycle
  assign conflict = |(bank_write_request & bank_read);
  assign write_displaced = read_grant && conflict;
  assign bank_write = write_displaced ? 4'b0000 : bank_write_request;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = bank_write[b] || bank_read[b];
      if (bank_write[b]) begin
        bank_address[b] = {write_tag[TAG_BITS-2:0], write_pair};
      end else begin
        bank_address[b] = {read_tag[TAG_BITS-2:0], read_pair};
      end
      bank_data_in[b] = b[0] ? write_odd_data : write_even_data;
    end
  end

  assign read_lost = conflict && !read_grant;

  fakeram7_128x64 WS0 (
    .rd_out  (bank_data_out[0]),
    .addr_in (bank_address[0]),
    .we_in   (bank_write[0]),
    .wd_in   (bank_data_in[0]),
    .clk     (clk),
    .ce_in   (bank_enable[0])
  );

  fakeram7_128x64 WS1 (
    .rd_out  (bank_data_out[1]),
    .addr_in (bank_address[1]),
    .we_in   (bank_write[1]),
    .wd_in   (bank_data_in[1]),
    .clk     (clk),
    .ce_in   (bank_enable[1])
  );

  fakeram7_128x64 WS2 (
    .rd_out  (bank_data_out[2]),
    .addr_in (bank_address[2]),
    .we_in   (bank_write[2]),
    .wd_in   (bank_data_in[2]),
    .clk     (clk),
    .ce_in   (bank_enable[2])
  );

  fakeram7_128x64 WS3 (
    .rd_out  (bank_data_out[3]),
    .addr_in (bank_address[3]),
    .we_in   (bank_write[3]),
    .wd_in   (bank_data_in[3]),
    .clk     (clk),
    .ce_in   (bank_enable[3])
  );

  // BANK SELECT
  always_ff @(posedge clk) begin
    read_half <= read_tag[TAG_BITS-1];
  end

  assign read_even_data = read_half ? bank_data_out[2] : bank_data_out[0];
  assign read_odd_data = read_half ? bank_data_out[3] : bank_data_out[1];

endmodule
