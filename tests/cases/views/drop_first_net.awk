/^\*D_NET/ && !dropped { skipping = 1 }
skipping && /^\*END/ { skipping = 0; dropped = 1; next }
!skipping { print }
