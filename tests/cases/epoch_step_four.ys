# Bad input of the epoch-reset proof: the mutant's epochs step by 4, so they take two values, as the 1-bit epochs did, and a word in flight across two moves runs again
select -assert-count 4 w:u_gate.epoch %co1:+[A] t:$add %i
mutate -list 10 -mode const0 -port B -portbit 0 -o step.txt w:u_gate.epoch %co1:+[A] t:$add %i
script step.txt
mutate -list 10 -mode const1 -port B -portbit 2 -o step.txt w:u_gate.epoch %co1:+[A] t:$add %i
script step.txt
