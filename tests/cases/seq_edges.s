# Straight-line programs for the host-write edge tests. The host presets s0 to
# the I/O base and s1 to the thread's data words, and starts every thread at
# one label, so the eight threads reach the same instruction in eight
# consecutive cycles.

irq:    nop
        nop
        nop
        sw      zero, 0x3C(s0)          # IRQ
        j       park

fault:  nop
        nop
        nop
        ecall
        j       park

stamp:  lw      t0, 0x30(s0)            # TIME_NOW
        sw      t0, 0(s1)

park:   j       park
