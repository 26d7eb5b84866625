import numpy as np

FLOOR = 2.0 ** -16


def reference_beams(h_re, h_im, exponent, config):
    h = (np.asarray(h_re, dtype=float) + 1j * np.asarray(h_im, dtype=float)) * 2.0 ** exponent
    lam = config.lambda_mant * 2.0 ** config.lambda_exp
    gram = h.conj().T @ h + lam * np.eye(h.shape[1])
    w = h @ np.linalg.pinv(gram, hermitian=True)
    scale = config.scale / 32768.0
    beams = np.zeros((h.shape[0], len(config.pairs), 2), dtype=complex)
    for user, (first, second) in enumerate(config.pairs):
        w_user = w[:, [first, second]]
        gram = w_user.conj().T @ w_user
        if gram[0, 1] == 0:
            # a diagonal input keeps the streams in order on a tie
            order = [0, 1] if gram[0, 0].real >= gram[1, 1].real else [1, 0]
            values = gram.diagonal().real[order]
            vectors = np.eye(2, dtype=complex)[:, order]
        else:
            values, vectors = np.linalg.eigh(gram)
            values = values[::-1]
            vectors = vectors[:, ::-1]
        trace = values.sum()
        for column in range(2):
            vector = vectors[:, column]
            if abs(vector[0]) > 1e-12:
                vector = vector * np.conj(vector[0]) / abs(vector[0])
            else:
                vector = vector * np.conj(vector[1]) / abs(vector[1])
            if trace <= 0 or values[column] <= FLOOR * trace:
                continue
            beams[:, user, column] = w_user @ vector * scale / np.sqrt(values[column])
    return beams


def interference(h_re, h_im, config, beams):
    # leakage of each user's beams into the other users' streams, against its own
    h = np.asarray(h_re, dtype=float) + 1j * np.asarray(h_im, dtype=float)
    own = 0.0
    other = 0.0
    for user in range(len(config.pairs)):
        response = h.conj().T @ beams[:, user, :]
        mask = np.zeros(h.shape[1], dtype=bool)
        mask[list(config.pairs[user])] = True
        own += np.sum(np.abs(response[mask]) ** 2)
        other += np.sum(np.abs(response[~mask]) ** 2)
    return other / own if own > 0 else 0.0
