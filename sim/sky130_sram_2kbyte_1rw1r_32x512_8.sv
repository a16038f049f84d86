// SRAM macro simulation model

// Shared read and write cycles of every instance
package sram_model_pkg;

    string instance_names [$];
    int unsigned shared_cycles [$];

    // Register an instance and return its index
    function automatic int add(string name);
        instance_names.push_back(name);
        shared_cycles.push_back(0);
        return instance_names.size() - 1;
    endfunction

    // Count one shared cycle of an instance and return its count
    function automatic int unsigned count(int index);
        shared_cycles[index] = shared_cycles[index] + 1;
        return shared_cycles[index];
    endfunction

    // Print each instance's count
    function automatic void report();
        foreach (instance_names[i]) begin
            $display("SRAM %s: %0d cycles with a port-1 read and a port-0 write of another address",
                     instance_names[i], shared_cycles[i]);
        end
    endfunction

endpackage

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    logic [31:0] mem [0:511];

    logic        csb0_reg;
    logic        web0_reg;
    logic [3:0]  wmask0_reg;
    logic [8:0]  addr0_reg;
    logic [31:0] din0_reg;
    logic        csb1_reg;
    logic [8:0]  addr1_reg;

    // Sample port 0 at the rising edge
    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
    end

    // Sample port 1 at the rising edge
    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
    end

    int instance_index;
    int unsigned shared_cycles;

    initial begin
        instance_index = sram_model_pkg::add($sformatf("%m"));
    end

    // Flag a read and a write of one address sampled together, count the others
    always @(posedge clk1) begin
        if (!csb0 && !web0 && !csb1) begin
            if (addr0 == addr1) begin
                $error("SRAM %m: port 1 reads address %0d while port 0 writes it", addr1);
            end else begin
                shared_cycles = sram_model_pkg::count(instance_index);
            end
        end
    end

    // Write and read after the falling edge, as the macro does
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            for (int b = 0; b < 4; b++) begin
                if (wmask0_reg[b]) begin
                    mem[addr0_reg][8*b +: 8] <= din0_reg[8*b +: 8];
                end
            end
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= mem[addr0_reg];
        end
    end

    always @(negedge clk1) begin
        if (!csb1_reg) begin
            dout1 <= mem[addr1_reg];
        end
    end

endmodule
