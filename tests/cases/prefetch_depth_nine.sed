# Bad input of the feed proof: a sequencer that counts nine words of prefetch room for an eight-word FIFO
s/PREFETCH_DEPTH = 4'd8;/PREFETCH_DEPTH = 4'd9;/
