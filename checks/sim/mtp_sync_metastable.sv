// ============================================================================
// mtp_sync_metastable.sv   synchronizer whose first stage can resolve late
// ============================================================================

// Stands in for rtl/mtp_sync.sv in simulation. When d differs from the first
// stage, a pseudo-random draw of the instance's own sequence can keep the old
// value for one more edge, as a first stage that went metastable and resolved
// to it would. The second stage then sees the change one edge late. A change
// is never held longer, since a two-stage synchronizer resolves within one
// edge.
module mtp_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic            stage1;
    logic            late;
    longint unsigned random_state;
    int              changes;
    int              late_changes;

    // Sequence seeded from +meta_seed and the instance path
    initial begin
        string       path;
        int unsigned seed;

        if (!$value$plusargs("meta_seed=%d", seed))
            seed = 1;
        path         = $sformatf("%m");
        random_state = 64'hCBF2_9CE4_8422_2325 ^ 64'(seed);
        for (int i = 0; i < path.len(); i++)
            random_state = (random_state ^ 64'(path[i])) * 64'h0000_0100_0000_01B3;
        if (random_state == 0)
            random_state = 1;
        changes      = 0;
        late_changes = 0;
    end

    function automatic bit resolves_late();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[40];
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            q      <= RESET_VALUE;
            late   <= 1'b0;
        end else begin
            q <= stage1;
            if (d !== stage1 && !late) begin
                changes++;
                if (resolves_late()) begin
                    late_changes++;
                    late <= 1'b1;
                end else begin
                    stage1 <= d;
                end
            end else begin
                stage1 <= d;
                late   <= 1'b0;
            end
        end
    end

    // Lines that the bench's pass rule passes over
    final
        if (changes > 0)
            $display("- mtp_sync %m: %0d of %0d changes resolved one edge late", late_changes, changes);

endmodule
