# starts reading a copy's store at lock instead of at mid-fill
s/copy_reading\[n\] <= readable\[n\] & (copy_reading\[n\] | (beat_valid & copy_fill\[4\*n + 3\]));/copy_reading[n] <= readable[n];/
