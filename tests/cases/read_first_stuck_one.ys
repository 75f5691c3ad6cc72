# Bad input of the read-first proof: read_first always set when a read is taken, so a read taken with a write goes first
mutate -list 10 -mode const1 -port B -portbit 0 -o first.txt w:u_gate.read_first %co1:+[A] t:$mux %i
