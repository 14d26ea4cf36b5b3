s/if (drop && !head_sof && ended_by_count) begin/if (drop \&\& !head_sof \&\& ended_by_count \&\& !(status_clear[1] \&\& !clear_missing_taken)) begin/
