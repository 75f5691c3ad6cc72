# Bad input of the bench's counter_preload test: the top segment of every 64-bit counter never steps
s/      step\[segment\] = carry;/      step[segment] = carry \&\& segment < SEGMENTS - 1;/
