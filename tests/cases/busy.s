# Threads kept busy for a core reset in mid-run. Thread k = THREAD_ID stores
# the time into data word 32t in every loop and sends an immediate toggle to
# compare channel k whenever its send slot is free.

        .equ MMIO, 0x2000

start:  li      s0, MMIO
        lw      t0, 0x38(s0)            # THREAD_ID
        andi    t1, t0, 7
        slli    s1, t1, 7
        andi    t0, t0, 15
        slli    s2, t0, 8
        ori     s2, s2, 0x0B
loop:   lw      t0, 0x30(s0)            # TIME_NOW
        sw      t0, 0(s1)
        lw      t1, 0x2C(s0)            # SEND_STATUS
        bnez    t1, loop
        sw      s2, 0x28(s0)            # SEND
        j       loop
