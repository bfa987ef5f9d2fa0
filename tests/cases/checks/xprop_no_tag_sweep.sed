# the tag sweep does not start at reset, so the first lookup reads unknown tag words
0,/sweep_active <= 1'b1;/s//sweep_active <= 1'b0;/
