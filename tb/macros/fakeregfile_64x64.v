package fakeregfile_64x64_faults;

  string stuck_instance[$];
  int    stuck_address[$];
  int    stuck_bit[$];
  bit    stuck_value[$];

  // stuck bits in the read data, placed by a bench on an instance named by its path below the top
  function automatic void place(input string instance_name, input int address, input int bit_index,
                                input bit value);
    stuck_instance.push_back(instance_name);
    stuck_address.push_back(address);
    stuck_bit.push_back(bit_index);
    stuck_value.push_back(value);
  endfunction

  function automatic void clear();
    stuck_instance.delete();
    stuck_address.delete();
    stuck_bit.delete();
    stuck_value.delete();
  endfunction

  // Matches the path of a named block inside the instance by its end, since a netlist simulation may
  // flatten the hierarchy and rename the first level. Escaped names print with a backslash and a
  // closing space, which are dropped. The block name find_path takes the last ten characters.
  function automatic bit names(input string raw_path, input string instance_name);
    string path;
    int ending;
    path = "";
    for (int k = 0; k < raw_path.len(); k++) begin
      if (raw_path[k] != "\\" && raw_path[k] != " ") begin
        path = {path, raw_path.substr(k, k)};
      end
    end
    ending = path.len() - instance_name.len() - 10;
    return ending >= 0 && path.substr(ending, path.len() - 1) == {instance_name, ".find_path"};
  endfunction

endpackage

module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  wclk
);

  output reg [63:0] rdata_out;
  input      [5:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [63:0] wdata_in;
  input      [5:0]  waddr_in;
  input             wen_in;
  input      [63:0] wmask_in;
  input             wclk;

  reg [63:0] mem [0:63];

  integer i;

  string path;

  initial begin : find_path
    path = $sformatf("%m");
  end

  // read data with the stuck bits placed on this instance
  function automatic [63:0] stored(input [5:0] address);
    stored = mem[address];
    for (int k = 0; k < fakeregfile_64x64_faults::stuck_address.size(); k++) begin
      if (fakeregfile_64x64_faults::stuck_address[k] == address &&
          fakeregfile_64x64_faults::names(path, fakeregfile_64x64_faults::stuck_instance[k])) begin
        stored[fakeregfile_64x64_faults::stuck_bit[k]] = fakeregfile_64x64_faults::stuck_value[k];
      end
    end
  endfunction

  // write, with a set mask bit writing its data bit
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || ((wen_in === 1'b1) && (^waddr_in === 1'bx))) begin
      for (i = 0; i < 64; i = i + 1) begin
        mem[i] <= 64'bx;
      end
    end
    else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read, unknown when not read
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= stored(raddr_in);
    end
    else begin
      rdata_out <= 64'bx;
    end
  end

endmodule
