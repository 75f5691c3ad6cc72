# Bad input of the wait-counter proof: the same bit stuck at 1, which lengthens every later wait
mutate -list 10 -mode const1 -port A -portbit 6 -o hold.txt w:u_gate.wait_elapsed %co1:+[A] t:$mux %i
