s/wire \[1:0\] turn_next = take_bank ? bank_pick + 2'd1 : turn;/wire [1:0] turn_next = take_bank ? bank_pick : turn;/
