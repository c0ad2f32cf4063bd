# I/O word addresses of a thread
.equ IO, 0x2000
.equ MBOX_STATUS, 0x00
.equ MBOX_TIME, 0x04
.equ MBOX_ANGLE, 0x08
.equ MBOX_INFO, 0x0c
.equ MBOX_POP, 0x10
.equ SEND_TIME, 0x20
.equ SEND_ANGLE, 0x24
.equ SEND, 0x28
.equ SEND_STATUS, 0x2c
.equ TIME_NOW, 0x30
.equ ANGLE_NOW, 0x34
.equ THREAD_ID, 0x38
.equ IRQ, 0x3c
