from dataclasses import dataclass, replace


@dataclass(frozen=True)
class LoopGains:
    pd_shift: int
    kp_shift: int
    ki_shift: int
    soft_shift: int
    te_threshold: int

    @property
    def register(self):
        return self.pd_shift | self.kp_shift << 8 | self.ki_shift << 16 | self.soft_shift << 24

    def with_register(self, value):
        return replace(self, pd_shift=value & 0xF, kp_shift=(value >> 8) & 0x1F,
                       ki_shift=(value >> 16) & 0x1F, soft_shift=(value >> 24) & 0xF)


# loop defaults, the reset values of PHR_LOOP, PAY_LOOP and the two thresholds
PHR_GAINS = LoopGains(pd_shift=10, kp_shift=21, ki_shift=10, soft_shift=10, te_threshold=4)
PAY_GAINS = LoopGains(pd_shift=7, kp_shift=20, ki_shift=8, soft_shift=7, te_threshold=4)

CTRL = 0x004
SCR_SEED = 0x008
SPAN_PRE = 0x00C
PHR_LOOP = 0x010
PAY_LOOP = 0x014
PHR_TE_THRESHOLD = 0x018
PAY_TE_THRESHOLD = 0x01C
NCO_FREQ_INIT = 0x020


@dataclass(frozen=True)
class Config:
    enable: int = 1
    scr_seed: int = 0x5A5A
    span_pre: int = 8
    phr: LoopGains = PHR_GAINS
    pay: LoopGains = PAY_GAINS
    nco_freq_init: int = 0

    def write(self, offset, value):
        """The configuration after an AHB write of value to offset."""
        value &= 0xFFFFFFFF
        if offset == CTRL:
            return replace(self, enable=value & 1)
        if offset == SCR_SEED:
            return replace(self, scr_seed=value & 0x7FFF)
        if offset == SPAN_PRE:
            return replace(self, span_pre=value & 0x1F)
        if offset == PHR_LOOP:
            return replace(self, phr=self.phr.with_register(value))
        if offset == PAY_LOOP:
            return replace(self, pay=self.pay.with_register(value))
        if offset == PHR_TE_THRESHOLD:
            return replace(self, phr=replace(self.phr, te_threshold=value & 0xFFFFFF))
        if offset == PAY_TE_THRESHOLD:
            return replace(self, pay=replace(self.pay, te_threshold=value & 0xFFFFFF))
        if offset == NCO_FREQ_INIT:
            return replace(self, nco_freq_init=value)
        return self

    @classmethod
    def from_writes(cls, writes):
        config = cls()
        for offset, value in writes:
            config = config.write(offset, value)
        return config
