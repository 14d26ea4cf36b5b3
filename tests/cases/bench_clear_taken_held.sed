s/clear_missing_taken <= status_clear\[1\];/clear_missing_taken <= status_clear[1] || clear_missing_taken \&\& !frame_start;/
