# test: host
# enable: ff
# Each thread counts in a0 and stores the count to data word THREAD_ID.
        li   s0, IO
        lw   s1, THREAD_ID(s0)
        andi s1, s1, 7
        slli s1, s1, 2
loop:   addi a0, a0, 1
        sw   a0, 0(s1)
        j    loop
