from model.precoder_model import ANTENNAS, STREAMS, USERS


def write_dump(handle, precoder):
    for number, record in enumerate(precoder.records):
        write_matrix(handle, number, record)


def write_matrix(handle, number, record):
    config = record["config"]
    handle.write(f"matrix {number} first_beat {record['first']} e_h {record['e_h']}\n")
    pairs = " ".join(f"{first},{second}" for first, second in config.pairs)
    handle.write(f"config map {pairs} lambda_m {config.lambda_mant} lambda_e {config.lambda_exp} "
                 f"scale {config.scale}\n")
    handle.write(f"lambda_aligned {record['lambda_aligned']}\n")
    handle.write(f"g {record['g']}\n")

    g_re, g_im = record["G"]
    for i in range(STREAMS):
        for j in range(i + 1):
            handle.write(f"G {i} {j} {g_re[i, j]} {g_im[i, j]}\n")

    for j, (d, (mant, k)) in enumerate(zip(record["d"], record["r"])):
        handle.write(f"r {j} d {d} mant {mant} k {k}\n")

    l_re, l_im = record["L"]
    for i in range(STREAMS):
        for j in range(i):
            handle.write(f"L {i} {j} {l_re[i, j]} {l_im[i, j]}\n")

    z_re, z_im = record["Z"]
    for j in range(STREAMS):
        values = " ".join(f"{z_re[j, a]} {z_im[j, a]}" for a in range(ANTENNAS))
        handle.write(f"Z {j} {values}\n")

    y_re, y_im = record["WH"]
    for j in range(STREAMS):
        handle.write(f"f {j} {record['f'][j]} A {record['A'][j]}\n")
    for j in range(STREAMS):
        values = " ".join(f"{y_re[j, a]} {y_im[j, a]}" for a in range(ANTENNAS))
        handle.write(f"WH {j} {values}\n")

    for user, entry in enumerate(record["users"]):
        c00, c11, c01_re, c01_im = entry["C"]
        handle.write(f"C {user} {c00} {c11} {c01_re} {c01_im} e_c {entry['e_c']} "
                     f"lags {entry['lags'][0]} {entry['lags'][1]}\n")
        m_re, m_im = entry["M"]
        values = " ".join(f"{m_re[r][c]} {m_im[r][c]}" for r in range(2) for c in range(2))
        zero = "".join(str(int(flag)) for flag in entry["zero"])
        handle.write(f"M {user} {values} e_m {entry['e_m']} zero {zero} n {entry['n']}\n")

    handle.write(f"e_out {record['e_out']}\n")
    out_re, out_im = record["B"]
    for antenna in range(ANTENNAS):
        for user in range(USERS):
            values = " ".join(f"{out_re[antenna, user, c]} {out_im[antenna, user, c]}" for c in range(2))
            handle.write(f"B {antenna} {user} {values}\n")
