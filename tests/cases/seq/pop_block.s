# test: pop_block
# enable: 02
        li   s0, IO
        lw   a0, MBOX_POP(s0)
        lw   a1, MBOX_TIME(s0)
        lw   a2, MBOX_ANGLE(s0)
        lw   a3, MBOX_STATUS(s0)
        sw   a0, 0x100(zero)
        sw   a1, 0x104(zero)
        sw   a2, 0x108(zero)
        sw   a3, 0x10c(zero)
        ebreak
