# test: throughput
# enable: ff
# Every thread polls, reads the table, and counts in its own data word.
        li   s0, IO
        lw   s1, THREAD_ID(s0)
        andi s1, s1, 7
        slli s1, s1, 2
        li   s2, 0x1000
loop:   lw   a1, MBOX_STATUS(s0)
        lw   a2, SEND_STATUS(s0)
        lw   a3, 0(s2)
        lw   a4, 0(s1)
        addi a4, a4, 1
        sw   a4, 0(s1)
        bnez a1, loop
        j    loop
