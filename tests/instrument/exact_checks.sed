# Counts of the bench's status reads by the check each one got
/^    \/\/ Every read of a counter must lie between/i\
    int status_reads = 0, exact_checks = 0, bound_only_reads = 0, calibration_reads = 0;\
    // 10 ps bins of the access edge's place in the clk period, over the exact checks\
    bit exact_phases [int];\
\
    final\
        $display("STATUS READS %0d: %0d exact, %0d bound only, %0d calibration, %0d phases",\
                 status_reads, exact_checks, bound_only_reads, calibration_reads, exact_phases.num());\


/^    task automatic status_read(/,/^    endtask$/{
    /^        upper = events_before(kind, ack_cycle);$/a\
        status_reads++;
    s/^            narrow(kind, count);$/            begin narrow(kind, count); calibration_reads++; end/
    /^        else if (access_clear(req_time, req_edge)) begin$/a\
            exact_checks++;\
            exact_phases[$rtoi(100.0 * (candidate_time(access_candidate, req_time, req_edge)\
                - clk_edge(first_edge_after(candidate_time(access_candidate, req_time, req_edge)) - 1)))] = 1'b1;
    /^    endtask$/i\
        else\
            bound_only_reads++;
}
