// Stimulus and bookkeeping classes of the top-level testbench
package mae_tb_pkg;
    import mae_model_pkg::*;

    // xorshift, so that every simulator draws the same sequence for a seed
    class mae_rng;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 0)
                state = 64'd1;
            repeat (8) void'(next());
        endfunction

        function bit [31:0] next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state[63:32] ^ state[31:0];
        endfunction

        function int below(int limit);
            if (limit <= 1)
                return 0;
            return int'(next() % limit);
        endfunction

        function int range(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction

        function bit [511:0] wide();
            bit [511:0] value;
            for (int k = 0; k < 16; k++)
                value[32 * k +: 32] = next();
            return value;
        endfunction
    endclass

    // One input packet with its beats, the idle cycles before each beat, and what it must produce
    class mae_packet;
        bit [511:0] data [$];
        bit [63:0]  keep [$];
        bit [19:0]  user [$];
        bit         last [$];
        int         gap [$];

        bit          malformed;
        mae_header_t expect_main;
        mae_header_t expect_alt;
        bit          has_alt;
        int          bundles;
        bit          length_error;
        bit          check_interval;
        int          first_edge;
        int          last_edge;
        int          out_edge;
        int          id;

        function void add_beat(bit [511:0] beat_data, bit [63:0] beat_keep, bit [19:0] beat_user,
                               bit beat_last, int idle = 0);
            data.push_back(beat_data);
            keep.push_back(beat_keep);
            user.push_back(beat_user);
            last.push_back(beat_last);
            gap.push_back(idle);
        endfunction

        function void classify();
            malformed = (data.size() != 2) || last[0] || !last[data.size() - 1]
                        || !keep_contiguous(keep[0]);
        endfunction
    endclass

    // State of the checks that tb/mae_unit_checks.sv binds into the RTL units. The bench arms
    // them once the core reset has acted, because from a random start the units' flops hold
    // states that no reset has cleared. Only the project's own RTL runs compile that file.
    class unit_checks;
        static bit compiled = 1'b0;
        static bit armed = 1'b0;
        static bit execute_bound = 1'b0;
        static bit realign_bound = 1'b0;
        static int execute_loads = 0;
        static int realign_loads = 0;
        static int failures = 0;

        static function void fail(string unit, string message);
            failures++;
            $error("BENCH FAIL at %0.3f ns: %s check: %s", $realtime, unit, message);
        endfunction
    endclass

endpackage
