# enable: 01
# pcs: 0x7f4 0 0 0 0 0 0 0
# A jump and link in the last word links to word 0.
.org 0x000
        sw    a0, 0(zero)
        sw    a1, 4(zero)
        ebreak
.org 0x7f4
        li    a1, -1
        auipc a0, 0
        jal   a1, 0
