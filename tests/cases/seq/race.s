# test: race
# enable: 04
        li   s0, IO
        lw   a0, MBOX_STATUS(s0)
        lw   a1, MBOX_STATUS(s0)
        sw   a0, 0x200(zero)
        sw   a1, 0x204(zero)
        ebreak
