# put bit 0 of the ingress DA bus at x = 0
/``ig_key_da\[47:0\]``/{n;n;n;s/- [0-9.]*$/- 0.00/}
