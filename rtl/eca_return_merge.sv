// Merge of lane returns

// Only the lane that was read drives ones, so the merge is an OR. It is a module of its own so that synthesis
// keeps it apart from the rest of the merge and the placer can put it beside the lanes that it serves.
module eca_return_merge #(
    parameter int WIDTH = 1,
    parameter int COUNT = 2
) (
    input  logic [COUNT*WIDTH-1:0] returns,
    output logic [WIDTH-1:0]       merged
);

    always_comb begin
        merged = '0;
        for (int k = 0; k < COUNT; k++) begin
            merged = merged | returns[k*WIDTH +: WIDTH];
        end
    end

endmodule
