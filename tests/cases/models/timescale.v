// The bench has no timescale of its own, and the check simulator defaults to 1 ps, so this file goes first.
`timescale 1ns / 1ps
