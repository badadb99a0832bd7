s/^setup  *[-+][0-9.]* ps /setup   +99.000 ps /
s/^hold  *[-+][0-9.]* ps /hold    +99.000 ps /
