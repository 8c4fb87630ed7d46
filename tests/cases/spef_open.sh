# Expected: open parasitics: tie_net
# The network of tie_net reaches u2's pin A only through node 5, which no
# resistor joins to the driver's side, as in a branch that the extractor
# left in two pieces. Its neighbour good_net is whole and must not be named.
cat > open.spef <<'SPEF'
*SPEF "IEEE 1481-1998"
*DESIGN "case"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 tie_net
*2 good_net
*10 u1
*11 u2
*12 u3

*D_NET *1 0.003
*CONN
*I *10:L_LO O *D sg13g2_tielo
*I *11:A I *D sg13g2_inv_1
*I *12:A I *D sg13g2_inv_1
*CAP
1 *1:4 0.001
2 *1:5 0.001
*RES
1 *10:L_LO *1:4 20.0
2 *1:4 *12:A 10.0
3 *11:A *1:5 10.0
*END

*D_NET *2 0.002
*CONN
*I *12:Y O *D sg13g2_inv_1
*I *11:B I *D sg13g2_inv_1
*RES
1 *12:Y *2:1 5.0
2 *2:1 *11:B 5.0
*END
SPEF
nets=$(python3 flow/spef_opens.py open.spef) || exit 2
if [ -n "$nets" ]; then
    echo "open parasitics: $nets"
    exit 1
fi
echo "no open parasitics"
