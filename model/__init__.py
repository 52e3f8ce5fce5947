"""Bit-true model of ds_fec"""
