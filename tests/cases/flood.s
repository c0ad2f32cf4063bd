# Words as fast as the send slot allows. a0 holds the SEND word
# ([12:8] destination, [4:0] control).
# stream: endless, the control counting 0 to 31 from a0's control.
# steady: endless, a0 unchanged and the time counting.
# burst: sixteen sends in a row, then parks.

        .equ MMIO, 0x2000

stream: li      s0, MMIO
        li      t1, 0
stream_loop:
        or      t2, a0, t1
        sw      t2, 0x28(s0)            # SEND, waits while the slot is full
        addi    t1, t1, 1
        andi    t1, t1, 31
        j       stream_loop

steady: li      s0, MMIO
        li      t1, 0
steady_loop:
        sw      t1, 0x20(s0)            # SEND_TIME
        sw      a0, 0x28(s0)
        addi    t1, t1, 1
        j       steady_loop

burst:  li      s0, MMIO
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
        sw      a0, 0x28(s0)
park:   j       park
