s/status_clear\[0\] && !clear_early_taken/status_clear[0] \&\& clear_early_taken/
