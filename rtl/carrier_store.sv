// Carrier store: OR bus of the six clients onto the three banks, and the bank select stage.
// Every client drives zeros when it has no request, so the buses are plain ORs. A read
// issued in cycle t is seen on cs_read_data in t + 3.
module carrier_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cs_fft_read_enable,
  input  logic [1:0]  cs_fft_bank,
  input  logic [8:0]  cs_fft_address,
  input  logic        cs_fft_write_enable,
  input  logic [1:0]  cs_fft_write_bank,
  input  logic [8:0]  cs_fft_write_address,
  input  logic [63:0] cs_fft_write_data,
  input  logic [1:0]  cs_fft_write_mask,

  input  logic        cs_pilot_read_enable,
  input  logic [1:0]  cs_pilot_bank,
  input  logic [8:0]  cs_pilot_address,
  input  logic        cs_pilot_write_enable,
  input  logic [1:0]  cs_pilot_write_bank,
  input  logic [8:0]  cs_pilot_write_address,
  input  logic [63:0] cs_pilot_write_data,
  input  logic [1:0]  cs_pilot_write_mask,

  input  logic        cs_frame_read_enable,
  input  logic [1:0]  cs_frame_bank,
  input  logic [8:0]  cs_frame_address,
  input  logic        cs_frame_write_enable,
  input  logic [1:0]  cs_frame_write_bank,
  input  logic [8:0]  cs_frame_write_address,
  input  logic [63:0] cs_frame_write_data,
  input  logic [1:0]  cs_frame_write_mask,

  input  logic        cs_time_read_enable,
  input  logic [1:0]  cs_time_bank,
  input  logic [8:0]  cs_time_address,
  input  logic        cs_time_write_enable,
  input  logic [1:0]  cs_time_write_bank,
  input  logic [8:0]  cs_time_write_address,
  input  logic [63:0] cs_time_write_data,
  input  logic [1:0]  cs_time_write_mask,

  input  logic        cs_freq_read_enable,
  input  logic [1:0]  cs_freq_bank,
  input  logic [8:0]  cs_freq_address,
  input  logic        cs_freq_write_enable,
  input  logic [1:0]  cs_freq_write_bank,
  input  logic [8:0]  cs_freq_write_address,
  input  logic [63:0] cs_freq_write_data,
  input  logic [1:0]  cs_freq_write_mask,

  input  logic        cs_equalizer_read_enable,
  input  logic [1:0]  cs_equalizer_bank,
  input  logic [8:0]  cs_equalizer_address,
  input  logic        cs_equalizer_write_enable,
  input  logic [1:0]  cs_equalizer_write_bank,
  input  logic [8:0]  cs_equalizer_write_address,
  input  logic [63:0] cs_equalizer_write_data,
  input  logic [1:0]  cs_equalizer_write_mask,

  output logic [63:0] cs_read_data,

  output logic        cs0_enable,
  output logic        cs0_write,
  output logic [8:0]  cs0_address,
  output logic [63:0] cs0_write_data,
  output logic [1:0]  cs0_write_mask,
  input  logic [63:0] cs0_read_data,
  output logic        cs1_enable,
  output logic        cs1_write,
  output logic [8:0]  cs1_address,
  output logic [63:0] cs1_write_data,
  output logic [1:0]  cs1_write_mask,
  input  logic [63:0] cs1_read_data,
  output logic        cs2_enable,
  output logic        cs2_write,
  output logic [8:0]  cs2_address,
  output logic [63:0] cs2_write_data,
  output logic [1:0]  cs2_write_mask,
  input  logic [63:0] cs2_read_data
);

  // OR bus
  logic        read_enable;
  logic [1:0]  read_bank;
  logic [8:0]  read_address;
  logic        write_enable;
  logic [1:0]  write_bank;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  write_mask;

  assign read_enable = cs_fft_read_enable | cs_pilot_read_enable | cs_frame_read_enable
                     | cs_time_read_enable | cs_freq_read_enable | cs_equalizer_read_enable;
  assign read_bank = cs_fft_bank | cs_pilot_bank | cs_frame_bank
                   | cs_time_bank | cs_freq_bank | cs_equalizer_bank;
  assign read_address = cs_fft_address | cs_pilot_address | cs_frame_address
                      | cs_time_address | cs_freq_address | cs_equalizer_address;
  assign write_enable = cs_fft_write_enable | cs_pilot_write_enable | cs_frame_write_enable
                      | cs_time_write_enable | cs_freq_write_enable | cs_equalizer_write_enable;
  assign write_bank = cs_fft_write_bank | cs_pilot_write_bank | cs_frame_write_bank
                    | cs_time_write_bank | cs_freq_write_bank | cs_equalizer_write_bank;
  assign write_address = cs_fft_write_address | cs_pilot_write_address | cs_frame_write_address
                       | cs_time_write_address | cs_freq_write_address | cs_equalizer_write_address;
  assign write_data = cs_fft_write_data | cs_pilot_write_data | cs_frame_write_data
                    | cs_time_write_data | cs_freq_write_data | cs_equalizer_write_data;
  assign write_mask = cs_fft_write_mask | cs_pilot_write_mask | cs_frame_write_mask
                    | cs_time_write_mask | cs_freq_write_mask | cs_equalizer_write_mask;

  // Bank requests, the write taking the address of its bank
  logic [2:0] read_select;
  logic [2:0] write_select;

  assign read_select = read_enable ? 3'(3'd1 << read_bank) : 3'd0;
  assign write_select = write_enable ? 3'(3'd1 << write_bank) : 3'd0;

  assign cs0_enable = read_select[0] | write_select[0];
  assign cs0_write = write_select[0];
  assign cs0_address = write_select[0] ? write_address : read_address;
  assign cs0_write_data = write_data;
  assign cs0_write_mask = write_mask;

  assign cs1_enable = read_select[1] | write_select[1];
  assign cs1_write = write_select[1];
  assign cs1_address = write_select[1] ? write_address : read_address;
  assign cs1_write_data = write_data;
  assign cs1_write_mask = write_mask;

  assign cs2_enable = read_select[2] | write_select[2];
  assign cs2_write = write_select[2];
  assign cs2_address = write_select[2] ? write_address : read_address;
  assign cs2_write_data = write_data;
  assign cs2_write_mask = write_mask;

  // Clients that read and write
  logic [5:0] readers;
  logic [5:0] writers;

  assign readers = {cs_fft_read_enable, cs_pilot_read_enable, cs_frame_read_enable,
                    cs_time_read_enable, cs_freq_read_enable, cs_equalizer_read_enable};
  assign writers = {cs_fft_write_enable, cs_pilot_write_enable, cs_frame_write_enable,
                    cs_time_write_enable, cs_freq_write_enable, cs_equalizer_write_enable};

  // Bank select, two cycles after the request
  logic [1:0] bank_delayed;
  logic [1:0] bank_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_delayed <= '0;
      bank_select <= '0;
    end else begin
      bank_delayed <= read_bank;
      bank_select <= bank_delayed;

      // Bus rules
      assert ((readers & (readers - 6'd1)) == 6'd0)
        else $error("carrier_store: %b read in one cycle", readers);
      assert ((writers & (writers - 6'd1)) == 6'd0)
        else $error("carrier_store: %b write in one cycle", writers);
      assert (!(read_enable && write_enable && read_bank == write_bank))
        else $error("carrier_store: read and write to bank %0d in one cycle", read_bank);
      assert (!(read_enable && read_bank == 2'd3) && !(write_enable && write_bank == 2'd3))
        else $error("carrier_store: bank 3 addressed");
      assert (read_enable || (read_bank == 2'd0 && read_address == 9'd0))
        else $error("carrier_store: read bus not zero while idle");
      assert (write_enable || (write_bank == 2'd0 && write_address == 9'd0 && write_data == 64'd0 && write_mask == 2'd0))
        else $error("carrier_store: write bus not zero while idle");
    end
  end

  always_ff @(posedge clk) begin
    case (bank_select)
      2'd0: cs_read_data <= cs0_read_data;
      2'd1: cs_read_data <= cs1_read_data;
      default: cs_read_data <= cs2_read_data;
    endcase
  end

endmodule
