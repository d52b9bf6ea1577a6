package fakeram_256x64_faults;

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

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  integer i;

  string path;

  initial begin : find_path
    path = $sformatf("%m");
  end

  // read data with the stuck bits placed on this instance
  function automatic [63:0] stored(input [7:0] address);
    stored = mem[address];
    for (int k = 0; k < fakeram_256x64_faults::stuck_address.size(); k++) begin
      if (fakeram_256x64_faults::stuck_address[k] == address &&
          fakeram_256x64_faults::names(path, fakeram_256x64_faults::stuck_instance[k])) begin
        stored[fakeram_256x64_faults::stuck_bit[k]] = fakeram_256x64_faults::stuck_value[k];
      end
    end
  endfunction

  // an unknown write enable or address corrupts the whole array
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= 64'bx;
        end
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= stored(addr_in);
    end
    else begin
      rd_out <= 64'bx;
    end
  end

endmodule
