# expect: pairs need more than their budgets leave
s/-max 3000 \$ring_outputs/-max 1600 $ring_outputs/
