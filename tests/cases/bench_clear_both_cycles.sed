s/status_clear\[0\] && !clear_early_taken/status_clear[0]/
s/status_clear\[1\] && !clear_missing_taken/status_clear[1]/
