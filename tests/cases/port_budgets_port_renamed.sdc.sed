# expect: best_token of the partition's constraints matches no pin
s/best_taken/best_token/
