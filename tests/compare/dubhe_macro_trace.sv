`timescale 1ns / 1ps

module dubhe_macro_trace #(
  parameter int MACROS = 8
) (
  input logic                         clk,
  input logic [MACROS-1:0]            memory_enable,
  input logic [MACROS-1:0]            write_enable,
  input logic [MACROS-1:0]            read_enable,
  input logic [MACROS-1:0][9:0]       address,
  input logic [MACROS-1:0][63:0]      data,
  input logic [MACROS-1:0][63:0]      mask
);

  int          file;
  longint      cycle = 0;
  logic [MACROS-1:0] last_memory_enable = '0;
  logic [MACROS-1:0] last_write_enable = '0;
  logic [MACROS-1:0] last_read_enable = '0;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      $fatal(1, "macro trace: no +trace=PATH");
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $fatal(1, "macro trace: cannot open %s", path);
    end
  end

  // A macro gets a line in every cycle in which an enable is high or has just fallen, so the lines give
  // every enable in every cycle. The address is written only while the macro is enabled, and data and
  // mask only while it writes, because the macro ignores them otherwise.
  always @(posedge clk) begin
    for (int macro = 0; macro < MACROS; macro++) begin
      logic [2:0] enables;
      logic [2:0] last_enables;
      enables = {memory_enable[macro], write_enable[macro], read_enable[macro]};
      last_enables = {last_memory_enable[macro], last_write_enable[macro], last_read_enable[macro]};
      if (enables != 3'b000 || last_enables != 3'b000) begin
        $fwrite(file, "%0d %0d %b", cycle, macro, enables);
        if (memory_enable[macro]) begin
          $fwrite(file, " %h", address[macro]);
        end
        if (memory_enable[macro] && write_enable[macro]) begin
          $fwrite(file, " %h %h", data[macro], mask[macro]);
        end
        $fwrite(file, "\n");
      end
    end
    last_memory_enable <= memory_enable;
    last_write_enable <= write_enable;
    last_read_enable <= read_enable;
    cycle <= cycle + 1;
  end

  final begin
    $fwrite(file, "end %0d\n", cycle);
    $fclose(file);
  end

endmodule
