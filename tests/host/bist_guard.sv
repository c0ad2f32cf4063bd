// Bench monitor: no macro access in the edge before, at, or after a BIST_EN change.
module bist_guard (
    input clk,
    input bist_enable,
    input memory_enable,
    input bist_memory_enable,
    input test_mode
);
    reg [2:0] enable_history = 3'b000;
    reg [2:0] active_history = 3'b000;
    integer   violations = 0;
    integer   changes = 0;

    always @(posedge clk) begin
        enable_history <= {enable_history[1:0], bist_enable};
        active_history <= {active_history[1:0], memory_enable | bist_memory_enable};
        if (enable_history[1] != enable_history[0]) begin
            changes = changes + 1;
            if (active_history[1] | active_history[0] | memory_enable | bist_memory_enable) begin
                violations = violations + 1;
                $display("GUARD %m: access next to a BIST_EN change at %0t", $time);
            end
        end
        if (test_mode && (bist_enable || memory_enable || bist_memory_enable)) begin
            violations = violations + 1;
            $display("GUARD %m: macro not held in test mode at %0t", $time);
        end
    end
endmodule
